module swag_slice_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         cmd_valid,
  input logic [62:0]  cmd_data,
  input logic         cmd_credit,
  input logic         result_valid,
  input logic         result_ready,
  input logic [127:0] result_data,
  input logic         spill_valid,
  input logic         spill_ready,
  input logic [127:0] spill_data,
  input logic         scan_en,
  input logic [3:0]   scan_in,
  input logic [3:0]   scan_out
);

  import port_trace_pkg::*;

  string scope;
  longint cycle = 0;

  initial begin
    open_trace();
    scope = scope_of($sformatf("%m"));
  end

  // values as they stand just before each rising edge, whatever the clock tree's delta delays
  always @(posedge clk) begin
    sample(cycle, {scope, ".rst_n"}, 1, $sampled(rst_n));
    sample(cycle, {scope, ".cmd_valid"}, 1, $sampled(cmd_valid));
    sample(cycle, {scope, ".cmd_data"}, 63, $sampled(cmd_data));
    sample(cycle, {scope, ".cmd_credit"}, 1, $sampled(cmd_credit));
    sample(cycle, {scope, ".result_valid"}, 1, $sampled(result_valid));
    sample(cycle, {scope, ".result_ready"}, 1, $sampled(result_ready));
    sample(cycle, {scope, ".result_data"}, 128, $sampled(result_data));
    sample(cycle, {scope, ".spill_valid"}, 1, $sampled(spill_valid));
    sample(cycle, {scope, ".spill_ready"}, 1, $sampled(spill_ready));
    sample(cycle, {scope, ".spill_data"}, 128, $sampled(spill_data));
    sample(cycle, {scope, ".scan_en"}, 1, $sampled(scan_en));
    sample(cycle, {scope, ".scan_in"}, 4, $sampled(scan_in));
    sample(cycle, {scope, ".scan_out"}, 4, $sampled(scan_out));
    cycle++;
  end

  final
    close_trace(scope, cycle);

endmodule
