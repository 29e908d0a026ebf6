module swag #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] s_axis_ingest_tdata,
  input  logic         s_axis_ingest_tvalid,
  output logic         s_axis_ingest_tready,
  output logic [255:0] m_axis_emit_tdata,
  output logic [31:0]  m_axis_emit_tkeep,
  output logic         m_axis_emit_tlast,
  output logic         m_axis_emit_tvalid,
  input  logic         m_axis_emit_tready,
  output logic [127:0] m_axis_spill_tdata,
  output logic         m_axis_spill_tvalid,
  input  logic         m_axis_spill_tready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int QUEUE_DEPTH = 32;
  localparam int LATE_BANK_DEPTH = 2;
  localparam int SLICE_CREDITS = 16;

  logic                         ingest_rst_n;
  logic                         emit_rst_n;
  logic [NUM_SLICES-1:0]        strip_rst_n;
  logic [NUM_SLICES-1:0]        slice_rst_n;

  logic                         group_valid;
  logic [3:0]                   group_lane;
  logic [3:0][1:0]              group_kind;
  logic [3:0][47:0]             group_field;
  logic [3:0][15:0]             group_value;
  logic [3:0][31:0]             group_time;
  logic [3:0]                   group_control;
  logic [1:0]                   group_control_kind;
  logic [1:0]                   group_control_operation;
  logic [31:0]                  group_control_argument;
  logic [31:0]                  group_control_time;
  logic                         group_take;

  logic [NUM_SLICES-1:0]        queue_pop_ahead;
  logic [NUM_SLICES-1:0]        queue_pop_return;
  logic [NUM_SLICES-1:0][3:0]   queue_write;
  logic [3:0][62:0]             queue_data;
  logic [3:0]                   late_full;
  logic [3:0]                   late_nearly_full;
  logic [3:0]                   late_write;
  logic [3:0][109:0]            late_data;
  logic                         late_valid;
  logic [109:0]                 late_head;
  logic                         late_pop;

  logic [NUM_SLICES-1:0]        cmd_valid;
  logic [NUM_SLICES-1:0][62:0]  cmd_data;
  logic [NUM_SLICES-1:0]        cmd_credit;
  logic [NUM_SLICES-1:0]        result_valid;
  logic [NUM_SLICES-1:0]        result_ready;
  logic [NUM_SLICES-1:0][127:0] result_data;
  logic [NUM_SLICES-1:0]        spill_valid;
  logic [NUM_SLICES-1:0]        spill_ready;
  logic [NUM_SLICES-1:0][127:0] spill_data;
  logic [NUM_SLICES-1:0][3:0]   slice_scan_out;

  // the layout flow stitches the chains
  assign scan_out = 8'd0;

  swag_reset #(
    .NUM_SLICES(NUM_SLICES)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .ingest_rst_n(ingest_rst_n),
    .emit_rst_n  (emit_rst_n),
    .strip_rst_n (strip_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  swag_ingest u_ingest (
    .clk                    (clk),
    .rst_n                  (ingest_rst_n),
    .port_rst_n             (rst_n),
    .s_axis_ingest_tdata    (s_axis_ingest_tdata),
    .s_axis_ingest_tvalid   (s_axis_ingest_tvalid),
    .s_axis_ingest_tready   (s_axis_ingest_tready),
    .group_valid            (group_valid),
    .group_lane             (group_lane),
    .group_kind             (group_kind),
    .group_field            (group_field),
    .group_value            (group_value),
    .group_time             (group_time),
    .group_control          (group_control),
    .group_control_kind     (group_control_kind),
    .group_control_operation(group_control_operation),
    .group_control_argument (group_control_argument),
    .group_control_time     (group_control_time),
    .group_take             (group_take)
  );

  swag_pane #(
    .NUM_SLICES (NUM_SLICES),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_pane (
    .clk                    (clk),
    .rst_n                  (ingest_rst_n),
    .group_valid            (group_valid),
    .group_lane             (group_lane),
    .group_kind             (group_kind),
    .group_field            (group_field),
    .group_value            (group_value),
    .group_time             (group_time),
    .group_control          (group_control),
    .group_control_kind     (group_control_kind),
    .group_control_operation(group_control_operation),
    .group_control_argument (group_control_argument),
    .group_control_time     (group_control_time),
    .group_take             (group_take),
    .queue_pop_ahead        (queue_pop_ahead),
    .queue_pop_return       (queue_pop_return),
    .queue_write            (queue_write),
    .queue_data             (queue_data),
    .late_full              (late_full),
    .late_nearly_full       (late_nearly_full),
    .late_write             (late_write),
    .late_data              (late_data)
  );

  swag_crossbar #(
    .NUM_SLICES (NUM_SLICES),
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .CREDITS    (SLICE_CREDITS)
  ) u_crossbar (
    .clk             (clk),
    .strip_rst_n     (strip_rst_n),
    .queue_write     (queue_write),
    .queue_data      (queue_data),
    .queue_pop_ahead (queue_pop_ahead),
    .queue_pop_return(queue_pop_return),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit)
  );

  swag_lane_queue #(
    .WIDTH     (110),
    .BANK_DEPTH(LATE_BANK_DEPTH)
  ) u_late_queue (
    .clk        (clk),
    .rst_n      (ingest_rst_n),
    .write      (late_write),
    .write_data (late_data),
    .full       (late_full),
    .nearly_full(late_nearly_full),
    .head_valid (late_valid),
    .head_data  (late_head),
    .head_pop   (late_pop),
    .pop_next   (1'b0),
    .pop_ahead  (),
    .pop_return ()
  );

  swag_result_merge #(
    .NUM_SLICES(NUM_SLICES)
  ) u_result_merge (
    .clk               (clk),
    .strip_rst_n       (strip_rst_n),
    .emit_rst_n        (emit_rst_n),
    .port_rst_n        (rst_n),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .m_axis_emit_tdata (m_axis_emit_tdata),
    .m_axis_emit_tkeep (m_axis_emit_tkeep),
    .m_axis_emit_tlast (m_axis_emit_tlast),
    .m_axis_emit_tvalid(m_axis_emit_tvalid),
    .m_axis_emit_tready(m_axis_emit_tready)
  );

  swag_spill_merge #(
    .NUM_SLICES(NUM_SLICES)
  ) u_spill_merge (
    .clk                (clk),
    .strip_rst_n        (strip_rst_n),
    .emit_rst_n         (emit_rst_n),
    .port_rst_n         (rst_n),
    .spill_valid        (spill_valid),
    .spill_ready        (spill_ready),
    .spill_data         (spill_data),
    .late_valid         (late_valid),
    .late_data          (late_head),
    .late_pop           (late_pop),
    .m_axis_spill_tdata (m_axis_spill_tdata),
    .m_axis_spill_tvalid(m_axis_spill_tvalid),
    .m_axis_spill_tready(m_axis_spill_tready)
  );

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    swag_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_rst_n[i]),
      .cmd_valid   (cmd_valid[i]),
      .cmd_data    (cmd_data[i]),
      .cmd_credit  (cmd_credit[i]),
      .result_valid(result_valid[i]),
      .result_ready(result_ready[i]),
      .result_data (result_data[i]),
      .spill_valid (spill_valid[i]),
      .spill_ready (spill_ready[i]),
      .spill_data  (spill_data[i]),
      .scan_en     (scan_en),
      .scan_in     (4'd0),
      .scan_out    (slice_scan_out[i])
    );
  end

endmodule
