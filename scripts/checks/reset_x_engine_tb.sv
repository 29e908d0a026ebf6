`timescale 1ns / 1ps

module reset_x_engine_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int EVENT_BEATS = 48;
  localparam int DRAIN_CYCLES = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] ingest_data = '0;
  logic ingest_valid = 1'b0;
  logic ingest_ready;
  logic [255:0] emit_data;
  logic [31:0] emit_keep;
  logic emit_last;
  logic emit_valid;
  logic emit_ready = 1'b0;
  logic [127:0] spill_data;
  logic spill_valid;
  logic spill_ready = 1'b0;
  logic [7:0] scan_out;

  swag dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_ingest_tdata(ingest_data),
    .s_axis_ingest_tvalid(ingest_valid),
    .s_axis_ingest_tready(ingest_ready),
    .m_axis_emit_tdata(emit_data),
    .m_axis_emit_tkeep(emit_keep),
    .m_axis_emit_tlast(emit_last),
    .m_axis_emit_tvalid(emit_valid),
    .m_axis_emit_tready(emit_ready),
    .m_axis_spill_tdata(spill_data),
    .m_axis_spill_tvalid(spill_valid),
    .m_axis_spill_tready(spill_ready),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // slots
  function automatic logic [127:0] event_slot(input logic [47:0] key, input logic [15:0] value,
                                              input logic [31:0] time_stamp);
    return {16'd0, time_stamp, value, key, 14'd0, 2'd1};
  endfunction

  function automatic logic [127:0] watermark_slot(input logic [31:0] time_stamp);
    return {16'd0, time_stamp, 78'd0, 2'd2};
  endfunction

  // beats: events of pane 0 on 48 keys, then some early ones that spill, a watermark that
  // closes pane 0, and events of pane 1
  logic [511:0] beats [$];

  initial begin
    logic [511:0] beat;
    for (int index = 0; index < EVENT_BEATS; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [47:0] key = 48'h1000_0000_0000 + 48'(((index * 4 + lane) % 48) * 48'h9E37_79B9);
        logic [31:0] time_stamp = (index % 8 == 7 && lane == 3) ? 32'd5000 : 32'(index * 80 + lane);
        beat[lane * 128 +: 128] = event_slot(key, 16'(index + lane), time_stamp);
      end
      beats.push_back(beat);
    end
    beats.push_back({384'd0, watermark_slot(32'd4096)});
    for (int index = 0; index < 8; index++) begin
      for (int lane = 0; lane < 4; lane++)
        beat[lane * 128 +: 128] = event_slot(48'h2000_0000_0000 + 48'(index * 4 + lane), 16'd3, 32'd4200);
      beats.push_back(beat);
    end
  end

  // slice ports, from the bound checker
  int slice_checked = 0;

  function automatic void slice_unknown(input string where, input string port);
    unknown({where, ".", port});
  endfunction

  // cycle-level driver and checker
  longint cycle = 0;
  longint released_at = -1;
  int errors = 0;
  int checked = 0;
  int beats_sent = 0;
  int emit_beats = 0;
  int emit_records = 0;
  int last_beats = 0;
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

    if (rst_n === 1'b1) begin
      if (released_at < 0) released_at = cycle;
      checked++;
      if ($isunknown(ingest_ready)) unknown("s_axis_ingest_tready");
      if ($isunknown(emit_valid)) unknown("m_axis_emit_tvalid");
      if ($isunknown(emit_last)) unknown("m_axis_emit_tlast");
      if ($isunknown(emit_keep)) unknown("m_axis_emit_tkeep");
      if ($isunknown(spill_valid)) unknown("m_axis_spill_tvalid");
      if (ingest_valid && ingest_ready === 1'b1) begin
        void'(beats.pop_front());
        beats_sent++;
      end
      if (emit_valid === 1'b1 && emit_ready) begin
        emit_beats++;
        emit_records += int'(emit_keep[0]) + int'(emit_keep[16]);
        if (emit_last === 1'b1) last_beats++;
      end
      if (spill_valid === 1'b1 && spill_ready) spills++;
    end

    // inputs for the next edge
    if (cycle == RESET_CYCLES) rst_n <= 1'b1;
    ingest_valid <= 1'b0;
    if (released_at >= 0) begin
      emit_ready <= (cycle % 5) != 2;
      spill_ready <= (cycle % 3) != 0;
      if (cycle - released_at >= IDLE_CYCLES && beats.size() > 0) begin
        // a beat stays offered until taken
        ingest_valid <= 1'b1;
        ingest_data <= beats[0];
      end
    end

    if (released_at >= 0 && cycle - released_at == IDLE_CYCLES + EVENT_BEATS + DRAIN_CYCLES) begin
      $display("reset held %0d cycles; %0d cycles checked after it at the top, %0d slice port samples; %0d beats taken, %0d emit beats with %0d records and %0d tlast, %0d spills",
               RESET_CYCLES, checked, slice_checked, beats_sent, emit_beats, emit_records, last_beats, spills);
      if (beats.size() != 0 || emit_records == 0 || last_beats == 0 || spills == 0 || slice_checked == 0) begin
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

// slice ports after the slice's own reset input has risen
module reset_x_slice_ports (
  input logic clk,
  input logic rst_n,
  input logic cmd_credit,
  input logic result_valid,
  input logic spill_valid
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reset_x_engine_tb.slice_checked++;
      if ($isunknown(cmd_credit)) reset_x_engine_tb.slice_unknown($sformatf("%m"), "cmd_credit");
      if ($isunknown(result_valid)) reset_x_engine_tb.slice_unknown($sformatf("%m"), "result_valid");
      if ($isunknown(spill_valid)) reset_x_engine_tb.slice_unknown($sformatf("%m"), "spill_valid");
    end
  end

endmodule

bind swag_slice reset_x_slice_ports slice_ports (
  .clk(clk),
  .rst_n(rst_n),
  .cmd_credit(cmd_credit),
  .result_valid(result_valid),
  .spill_valid(spill_valid)
);
