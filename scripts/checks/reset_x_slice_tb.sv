`timescale 1ns / 1ps

module reset_x_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 500;
  localparam int CREDITS = 16;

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

  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // commands
  function automatic logic [62:0] event_command(input int slot, input logic [37:0] tag,
                                                input logic [15:0] value);
    return {value, tag, 7'(slot), 2'd1};
  endfunction

  function automatic logic [62:0] close_command(input int panes);
    return {57'd0, 4'(panes), 2'd2};
  endfunction

  function automatic logic [62:0] clear_command(input int window, input int sequence_number);
    return {45'd0, 12'(sequence_number), 4'(window), 2'd3};
  endfunction

  // stimulus: a clear, events on 24 slots with same-slot misses, two closes, more events
  logic [62:0] commands [$];

  initial begin
    commands.push_back(clear_command(2, 5));
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < 24; slot++) begin
        commands.push_back(event_command(slot * 5, 38'h15A5A5A5A0 + slot, 16'(100 * round + slot)));
        if (slot % 6 == 0) commands.push_back(event_command(slot * 5, 38'h2000000000 + slot, 16'h7));
      end
      commands.push_back(close_command(1));
    end
  end

  // cycle-level driver and checker
  longint cycle = 0;
  longint released_at = -1;
  int credits = CREDITS;
  int errors = 0;
  int checked = 0;
  int commands_sent = 0;
  int credits_back = 0;
  int records = 0;
  int markers = 0;
  int spills = 0;

  // unknown cycles per port
  longint first_unknown [string];
  longint last_unknown [string];
  int unknown_cycles [string];

  function automatic void unknown(input string port);
    errors++;
    if (!first_unknown.exists(port)) begin
      first_unknown[port] = cycle - released_at;
      unknown_cycles[port] = 0;
    end
    last_unknown[port] = cycle - released_at;
    unknown_cycles[port]++;
  endfunction

  function automatic void report_unknown();
    foreach (unknown_cycles[port])
      $display("ERROR %s unknown in %0d cycles, from cycle %0d to %0d after reset", port,
               unknown_cycles[port], first_unknown[port], last_unknown[port]);
  endfunction

  always @(posedge clk) begin
    cycle++;

    // the ports after reset, from the first edge that samples rst_n high
    if (rst_n === 1'b1) begin
      if (released_at < 0) released_at = cycle;
      checked++;
      if ($isunknown(cmd_credit)) unknown("cmd_credit");
      if ($isunknown(result_valid)) unknown("result_valid");
      if ($isunknown(spill_valid)) unknown("spill_valid");
      if (cmd_valid) credits--;
      if (cmd_credit === 1'b1) begin
        credits++;
        credits_back++;
      end
      if (result_valid === 1'b1 && result_ready) begin
        if (result_data[127]) markers++;
        else records++;
      end
      if (spill_valid === 1'b1 && spill_ready) spills++;
    end

    // inputs for the next edge
    cmd_valid <= 1'b0;
    if (cycle == RESET_CYCLES) rst_n <= 1'b1;
    if (released_at >= 0) begin
      result_ready <= (cycle % 3) != 0;
      spill_ready <= (cycle % 4) != 1;
      if (cycle - released_at >= IDLE_CYCLES && cycle - released_at < IDLE_CYCLES + TRAFFIC_CYCLES
          && commands.size() > 0 && credits > 0 && (cycle % 7) != 3) begin
        cmd_valid <= 1'b1;
        cmd_data <= commands.pop_front();
        commands_sent++;
      end
    end

    if (released_at >= 0 && cycle - released_at == IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES) begin
      $display("reset held %0d cycles; %0d cycles checked after it; %0d commands, %0d credits back, %0d records, %0d end markers, %0d spills",
               RESET_CYCLES, checked, commands_sent, credits_back, records, markers, spills);
      if (commands.size() != 0 || records == 0 || markers == 0 || spills == 0 || credits_back != commands_sent) begin
        $display("ERROR the traffic did not reach every output");
        errors++;
      end
      report_unknown();
      if (errors == 0) $display("RESET X PASS");
      else $display("RESET X FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule
