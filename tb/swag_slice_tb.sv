`timescale 1ns / 1ps

module swag_slice_tb;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int RECORD_DEPTH = 32768;
  localparam int SPILL_DEPTH = 16384;
  localparam int CLOSE_DEPTH = 4096;
  localparam int CREDITS = 16;
  localparam int STALL_LIMIT = 6000;
  localparam logic [127:0] SEPARATOR = '1;

  // stimulus operations
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_COMMAND = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_REPEAT = 8'd3;
  localparam logic [7:0] OP_DRAIN = 8'd4;
  localparam logic [7:0] OP_RESET = 8'd5;
  localparam logic [7:0] OP_READY = 8'd6;
  localparam logic [7:0] OP_MARK = 8'd7;

  // ready modes
  localparam logic [1:0] READY_PATTERN = 2'd0;
  localparam logic [1:0] READY_LOW = 2'd1;
  localparam logic [1:0] READY_HIGH = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [62:0] cmd_data = '0;
  logic cmd_credit;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [127:0] result_data;
  logic spill_valid;
  logic spill_ready = 1'b0;
  logic [127:0] spill_data;
  logic [3:0] scan_out;

  swag_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case files
  string test_name = "workload";
  logic [71:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected_records [RECORD_DEPTH];
  logic [127:0] expected_spills [SPILL_DEPTH];
  int stimulus_count;
  int record_count;
  int spill_count;

  // back-pressure patterns
  int result_every = 1;
  int spill_every = 1;
  int result_percent = -1;
  int spill_percent = -1;
  int unsigned seed = 1;
  logic [31:0] lfsr;
  logic [1:0] result_mode = READY_PATTERN;
  logic [1:0] spill_mode = READY_PATTERN;
  int ready_left = 0;
  longint max_cycles = 400000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("result_every=%d", result_every));
    void'($value$plusargs("spill_every=%d", spill_every));
    void'($value$plusargs("result_percent=%d", result_percent));
    void'($value$plusargs("spill_percent=%d", spill_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    lfsr = 32'h9E3779B9 ^ seed;
    if (result_every < 1) result_every = 1;
    if (spill_every < 1) spill_every = 1;

    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
    for (int i = 0; i < RECORD_DEPTH; i++) expected_records[i] = '0;
    for (int i = 0; i < SPILL_DEPTH; i++) expected_spills[i] = '0;
    $readmemh({"tests/cases/slice/", test_name, "_stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/slice/", test_name, "_records.hex"}, expected_records);
    $readmemh({"tests/cases/slice/", test_name, "_spills.hex"}, expected_spills);

    // the first word of every file holds its entry count
    stimulus_count = int'(stimulus[0]);
    record_count = int'(expected_records[0]);
    spill_count = int'(expected_spills[0]);
    if (stimulus_count < 1 || stimulus_count >= STIMULUS_DEPTH || record_count >= RECORD_DEPTH
        || spill_count >= SPILL_DEPTH || $isunknown(stimulus[0]) || $isunknown(expected_records[0])
        || $isunknown(expected_spills[0])) begin
      $display("BENCH FAIL: case files of %s missing or unreadable", test_name);
      $finish;
    end else begin
      load_segment(1'b0);
      $display("case %s: %0d operations, %0d records and markers, %0d spills", test_name,
               stimulus_count, record_count, spill_count);
    end
  end

  // error count
  longint cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // expected closes of the current segment
  int segment_start = 1;
  int segment_end = 1;
  int close_count;
  int close_first [CLOSE_DEPTH];
  int close_last [CLOSE_DEPTH];
  logic [11:0] close_sequence [CLOSE_DEPTH];
  bit matched [RECORD_DEPTH];
  int next_marker;
  int spill_next = 1;
  int records_ahead = 0;
  int spill_first = 1;
  int spill_end = 1;

  function automatic void load_segment(input bit later);
    int index;
    int first;
    segment_start = segment_end + int'(later);
    close_count = 0;
    next_marker = 0;
    index = segment_start;
    first = index;
    while (index <= record_count && expected_records[index] != SEPARATOR) begin
      matched[index] = 1'b0;
      if (expected_records[index][127]) begin
        if (close_count == CLOSE_DEPTH) begin
          $display("BENCH FAIL: more than %0d closes in one segment of %s", CLOSE_DEPTH, test_name);
          $finish;
          break;
        end
        close_first[close_count] = first;
        close_last[close_count] = index - 1;
        close_sequence[close_count] = expected_records[index][120:109];
        close_count++;
        first = index + 1;
      end
      index++;
    end
    segment_end = index;

    spill_next = spill_end + int'(later);
    spill_first = spill_next;
    spill_end = spill_next;
    while (spill_end <= spill_count && expected_spills[spill_end] != SEPARATOR) spill_end++;
  endfunction

  function automatic bit segment_done();
    return next_marker == close_count && spill_next == spill_end;
  endfunction

  task automatic take_record(input logic [127:0] record);
    int found;
    if (record[127]) begin
      if (record[126:121] != '0 || record[108:0] != '0) begin
        fail($sformatf("end marker with nonzero fields %h", record));
      end else if (next_marker >= close_count) begin
        fail($sformatf("end marker of pane %0d after the last expected close", record[120:109]));
      end else if (record[120:109] != close_sequence[next_marker]) begin
        fail($sformatf("end marker of pane %0d where pane %0d was due", record[120:109],
                       close_sequence[next_marker]));
      end else begin
        for (int i = close_first[next_marker]; i <= close_last[next_marker]; i++)
          if (!matched[i]) fail($sformatf("record %h of pane %0d missing at its end marker",
                                         expected_records[i], record[120:109]));
        matched[close_last[next_marker] + 1] = 1'b1;
        next_marker++;
      end
      return;
    end

    // records of a close are a multiset, and may run ahead of earlier markers
    found = 0;
    for (int close = next_marker; close < close_count && found == 0; close++) begin
      if (close_sequence[close] == record[120:109]) begin
        for (int i = close_first[close]; i <= close_last[close] && found == 0; i++)
          if (!matched[i] && expected_records[i] == record) found = i;
        if (found == 0) break;
        if (close > next_marker) records_ahead++;
      end
    end
    if (found == 0) begin
      fail($sformatf("unexpected record %h (slot %0d, pane %0d)", record, record[6:0], record[120:109]));
    end else begin
      matched[found] = 1'b1;
    end
  endtask

  task automatic take_spill(input logic [127:0] spill);
    if (spill_next >= spill_end) begin
      fail($sformatf("unexpected spill %h", spill));
    end else begin
      if (spill != expected_spills[spill_next])
        fail($sformatf("spill %h where %h was due", spill, expected_spills[spill_next]));
      spill_next++;
    end
  endtask

  // port history
  bit reset_sampled = 1'b0;
  bit reset_sampled_before = 1'b0;
  bit result_hold = 1'b0;
  bit spill_hold = 1'b0;
  logic [127:0] result_last;
  logic [127:0] spill_last;

  // driver state
  int pc = 1;
  int credits = CREDITS;
  int repeat_left = 0;
  logic [15:0] repeat_step;
  logic [62:0] repeat_command;
  longint idle_left = 0;
  int reset_left = 20;
  bit reset_offer = 1'b0;
  bit finished = 1'b0;
  longint finish_cycle;
  longint last_progress = 0;
  longint commands_sent = 0;
  longint credits_returned = 0;
  longint records_taken = 0;
  longint spills_taken = 0;

  // throughput figures
  longint rate_start_cycle = -1;
  longint rate_start_credits;
  real events_per_cycle = -1.0;
  bit sweep_armed = 1'b0;
  bit sweep_open = 1'b0;
  longint sweep_close_cycle;
  longint sweep_close_credits;
  longint sweep_last_stall;
  longint sweep_stall_credits;
  longint sweep_longest = -1;
  real sweep_rate_lowest = -1.0;
  int sweeps_measured = 0;

  function automatic bit pattern(input logic [15:0] draw, input int every, input int percent,
                                 input logic [1:0] mode);
    if (mode == READY_LOW) return 1'b0;
    if (mode == READY_HIGH) return 1'b1;
    if (percent >= 0) return int'(draw) % 100 < percent;
    return (cycle % every) == 0;
  endfunction

  function automatic void end_sweep();
    longint length;
    real rate;
    if (!sweep_open) return;
    sweep_open = 1'b0;
    length = sweep_last_stall - sweep_close_cycle;
    // the close itself returns one of the credits counted here
    rate = real'(sweep_stall_credits - sweep_close_credits - 1) / real'(length);
    $display("sweep %0d: %0d cycles, %0.3f events per cycle", sweeps_measured, length, rate);
    if (length > sweep_longest) sweep_longest = length;
    if (sweep_rate_lowest < 0.0 || rate < sweep_rate_lowest) sweep_rate_lowest = rate;
    sweeps_measured++;
  endfunction

  always @(posedge clk) begin
    logic [71:0] operation;
    bit busy;

    cycle++;
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);

    // outputs in reset, allowing for the slice's own reset register
    if (reset_sampled_before) begin
      if (cmd_credit !== 1'b0) fail("cmd_credit not low in reset");
      if (result_valid !== 1'b0) fail("result_valid not low in reset");
      if (spill_valid !== 1'b0) fail("spill_valid not low in reset");
    end

    // valid and data hold under back-pressure
    if (result_hold && (result_valid !== 1'b1 || result_data !== result_last))
      fail($sformatf("result changed while not taken: %h to %b %h", result_last, result_valid, result_data));
    if (spill_hold && (spill_valid !== 1'b1 || spill_data !== spill_last))
      fail($sformatf("spill changed while not taken: %h to %b %h", spill_last, spill_valid, spill_data));
    if ($isunknown(cmd_credit) || $isunknown(result_valid) || $isunknown(spill_valid))
      if (rst_n && !reset_sampled && !reset_sampled_before) fail("unknown value on cmd_credit or a valid");

    // transfers at this edge
    if (rst_n) begin
      if (cmd_valid) begin
        credits--;
        commands_sent++;
        if (credits < 0) fail("command sent without a credit");
      end
      if (cmd_credit === 1'b1) begin
        credits++;
        credits_returned++;
        last_progress = cycle;
        if (credits > CREDITS) fail("credit returned for no command");
      end
      if (result_valid === 1'b1 && result_ready) begin
        take_record(result_data);
        records_taken++;
        last_progress = cycle;
      end
      if (spill_valid === 1'b1 && spill_ready) begin
        take_spill(spill_data);
        spills_taken++;
        last_progress = cycle;
      end
      result_hold = result_valid === 1'b1 && !result_ready;
      spill_hold = spill_valid === 1'b1 && !spill_ready;
    end else begin
      result_hold = 1'b0;
      spill_hold = 1'b0;
    end
    result_last = result_data;
    spill_last = spill_data;
    reset_sampled_before = reset_sampled;
    reset_sampled = !rst_n;

    // sweep stalls: no command taken while one was waiting
    if (sweep_open && rst_n) begin
      if (cmd_credit !== 1'b1 && commands_sent - credits_returned >= 2) begin
        sweep_last_stall = cycle;
        sweep_stall_credits = credits_returned;
      end
    end

    // next inputs
    cmd_valid <= 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        credits = CREDITS;
        commands_sent = 0;
        credits_returned = 0;
        last_progress = cycle;
      end else if (reset_offer) begin
        // a slice in reset must not take this command
        cmd_valid <= 1'b1;
        cmd_data <= {47'h5A5A_0000_0000, 7'(cycle), 9'h001};
      end
    end else if (!rst_n) begin
      // the cycle after release: nothing is sent yet
    end else if (!finished) begin
      busy = 1'b0;
      while (!busy && !finished) begin
        operation = stimulus[pc];
        if (pc > stimulus_count) operation = '0;
        case (operation[71:64])
          OP_END: begin
            busy = 1'b1;
            if (credits == CREDITS && segment_done()) begin
              finished = 1'b1;
              finish_cycle = cycle;
            end
          end
          OP_COMMAND: begin
            busy = 1'b1;
            if (credits > 0) begin
              if (sweep_armed && operation[1:0] == 2'd2) begin
                sweep_armed = 1'b0;
                sweep_open = 1'b1;
                sweep_close_cycle = cycle + 1;
                sweep_close_credits = credits_returned;
                sweep_last_stall = cycle + 1;
                sweep_stall_credits = credits_returned;
              end
              cmd_valid <= 1'b1;
              if (repeat_left > 0) begin
                cmd_data <= repeat_command;
                repeat_command[62:47] = repeat_command[62:47] + repeat_step;
                repeat_left--;
                if (repeat_left == 0) pc++;
              end else begin
                cmd_data <= operation[62:0];
                pc++;
              end
              last_progress = cycle;
            end
          end
          OP_IDLE: begin
            busy = 1'b1;
            if (idle_left == 0) idle_left = longint'(operation[63:0]);
            idle_left--;
            last_progress = cycle;
            if (idle_left <= 0) begin
              idle_left = 0;
              pc++;
            end
          end
          OP_REPEAT: begin
            repeat_left = int'(operation[31:0]);
            repeat_step = operation[47:32];
            pc++;
            repeat_command = stimulus[pc][62:0];
            if (repeat_left == 0) pc++;
          end
          OP_DRAIN: begin
            busy = 1'b1;
            if (credits == CREDITS && next_marker >= int'(operation[31:0])
                && spill_next - spill_first >= int'(operation[63:32])) pc++;
          end
          OP_RESET: begin
            busy = 1'b1;
            rst_n <= 1'b0;
            reset_left = int'(operation[15:0]);
            reset_offer = operation[16];
            end_sweep();
            sweep_armed = 1'b0;
            repeat_left = 0;
            pc++;
            // what was not transferred before the reset is discarded
            load_segment(1'b1);
          end
          OP_READY: begin
            result_mode = operation[1:0];
            spill_mode = operation[3:2];
            ready_left = int'(operation[31:16]);
            pc++;
          end
          OP_MARK: begin
            case (operation[3:0])
              4'd1: begin
                rate_start_cycle = cycle;
                rate_start_credits = credits_returned;
              end
              4'd2: begin
                events_per_cycle = real'(credits_returned - rate_start_credits)
                                   / real'(cycle - rate_start_cycle);
              end
              4'd3: begin
                end_sweep();
                sweep_armed = 1'b1;
              end
              default: end_sweep();
            endcase
            pc++;
          end
          default: begin
            fail($sformatf("unknown stimulus operation %h at %0d", operation, pc));
            pc++;
          end
        endcase
      end
    end

    if (ready_left > 0) begin
      ready_left--;
      if (ready_left == 0) begin
        result_mode = READY_PATTERN;
        spill_mode = READY_PATTERN;
      end
    end
    result_ready <= pattern(lfsr[15:0], result_every, result_percent, result_mode);
    spill_ready <= pattern(lfsr[31:16], spill_every, spill_percent, spill_mode);

    // watchdog
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL: no progress for %0d cycles at operation %0d; %0d credits, %0d of %0d closes marked, %0d spills due",
               STALL_LIMIT, pc, credits, next_marker, close_count, spill_end - spill_next);
      $finish;
    end
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: run longer than %0d cycles", max_cycles);
      $finish;
    end

    // quiet ports after the last expected transfer
    if (finished && cycle >= finish_cycle + 64) begin
      $display("%0d cycles, %0d records and markers, %0d spills, %0d records ahead of an earlier marker",
               cycle, records_taken, spills_taken, records_ahead);
      if (rate_start_cycle >= 0) begin
        $display("FIGURE events_per_cycle %0.2f", events_per_cycle);
        if (events_per_cycle < 0.995) fail("fewer than one event per cycle outside a sweep");
      end
      if (sweeps_measured > 0) begin
        $display("FIGURE sweep_events_per_cycle %0.2f", sweep_rate_lowest);
        $display("FIGURE sweep_cycles %0d", sweep_longest);
        if (sweep_rate_lowest < 0.495) fail("fewer than one event every other cycle in a sweep");
        if (sweep_longest > 300) fail("sweep longer than 300 cycles");
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule
