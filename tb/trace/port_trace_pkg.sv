package port_trace_pkg;

  int trace_file = 0;
  logic [511:0] last_value [string];

  function automatic void open_trace();
    string path;
    if (trace_file != 0)
      return;
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "port trace: no +trace=FILE given");
    trace_file = $fopen(path, "w");
    if (trace_file == 0)
      $fatal(1, "port trace: cannot write %s", path);
    $fwrite(trace_file, "trace 1\n");
  endfunction

  // the instance's path below the bench, with escaped names written plainly
  function automatic string scope_of(input string monitor_path);
    string scope = "";
    int start = 0;
    int stop = monitor_path.len();
    for (int index = 0; index < monitor_path.len(); index++)
      if (monitor_path[index] == ".") begin
        start = index + 1;
        break;
      end
    for (int index = monitor_path.len() - 1; index >= 0; index--)
      if (monitor_path[index] == ".") begin
        stop = index;
        break;
      end
    for (int index = start; index < stop; index++)
      if (monitor_path[index] != "\\" && monitor_path[index] != " ")
        scope = {scope, monitor_path.substr(index, index)};
    return scope;
  endfunction

  function automatic string hex_of(input logic [511:0] value, input int width);
    string text = "";
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--)
      text = {text, $sformatf("%h", value[4 * nibble +: 4])};
    return text;
  endfunction

  // one line when the sampled value differs from the last one written, declared at its first
  function automatic void sample(input longint cycle, input string name, input int width,
                                 input logic [511:0] value);
    if (!last_value.exists(name)) begin
      $fwrite(trace_file, "port %s %0d\n", name, width);
      $fwrite(trace_file, "%0d %s %s\n", cycle, name, hex_of(value, width));
    end else if (value !== last_value[name])
      $fwrite(trace_file, "%0d %s %s\n", cycle, name, hex_of(value, width));
    last_value[name] = value;
  endfunction

  function automatic void close_trace(input string scope, input longint cycles);
    $fwrite(trace_file, "end %s %0d\n", scope, cycles);
    $fflush(trace_file);
  endfunction

endpackage
