module swag_result_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic [NUM_SLICES-1:0]        strip_rst_n,
  input  logic                         emit_rst_n,
  input  logic                         port_rst_n,
  input  logic [NUM_SLICES-1:0]        result_valid,
  output logic [NUM_SLICES-1:0]        result_ready,
  input  logic [NUM_SLICES-1:0][127:0] result_data,
  output logic [255:0]                 m_axis_emit_tdata,
  output logic [31:0]                  m_axis_emit_tkeep,
  output logic                         m_axis_emit_tlast,
  output logic                         m_axis_emit_tvalid,
  input  logic                         m_axis_emit_tready
);

  localparam int HALF = NUM_SLICES / 2;

  logic [NUM_SLICES-1:0]         stage_valid;
  logic [NUM_SLICES-1:0]         stage_stays;
  logic [NUM_SLICES-1:0]         stage_comes;
  logic [NUM_SLICES-1:0][125:0]  stage_data;
  logic [NUM_SLICES-1:0]         stage_pop;
  logic                          advance;
  logic                          beat_valid;
  logic [288:0]                  beat;
  logic                          beat_ready;

  // north chain: slices 0 to HALF-1, south chain: the rest, both west to east
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_stage
    logic         up_valid;
    logic         up_stays;
    logic         up_comes;
    logic [125:0] up_data;
    logic         up_pop;

    if (slice == 0 || slice == HALF) begin : g_head
      assign up_valid = 1'b0;
      assign up_stays = 1'b0;
      assign up_comes = 1'b0;
      assign up_data = '0;
    end else begin : g_chain
      assign up_valid = stage_valid[slice-1];
      assign up_stays = stage_stays[slice-1];
      assign up_comes = stage_comes[slice-1];
      assign up_data = stage_data[slice-1];
      assign stage_pop[slice-1] = up_pop;
    end

    swag_merge_stage #(
      .SLICE_WIDTH(123),
      .SLICE_ID   (3'(slice)),
      .UPSTREAM   (slice % HALF),
      .FRAMED     (1'b1)
    ) u_stage (
      .clk        (clk),
      .rst_n      (strip_rst_n[slice]),
      .slice_valid(result_valid[slice]),
      .slice_data ({result_data[slice][127], result_data[slice][121:0]}),
      .slice_ready(result_ready[slice]),
      .up_valid   (up_valid),
      .up_stays   (up_stays),
      .up_comes   (up_comes),
      .up_data    (up_data),
      .up_pop     (up_pop),
      .out_valid  (stage_valid[slice]),
      .out_stays  (stage_stays[slice]),
      .out_comes  (stage_comes[slice]),
      .out_data   (stage_data[slice]),
      .out_pop    (stage_pop[slice]),
      .advance    (advance)
    );
  end

  swag_packer #(
    .NUM_SLICES(NUM_SLICES)
  ) u_packer (
    .clk        (clk),
    .rst_n      (emit_rst_n),
    .north_valid(stage_valid[HALF-1]),
    .north_item (stage_data[HALF-1]),
    .north_pop  (stage_pop[HALF-1]),
    .south_valid(stage_valid[NUM_SLICES-1]),
    .south_item (stage_data[NUM_SLICES-1]),
    .south_pop  (stage_pop[NUM_SLICES-1]),
    .beat_valid (beat_valid),
    .beat       (beat),
    .beat_ready (beat_ready),
    .advance    (advance)
  );

  swag_axis_out #(
    .WIDTH(289),
    .CONTROL_BITS(33)
  ) u_emit_port (
    .clk       (clk),
    .rst_n     (emit_rst_n),
    .port_rst_n(port_rst_n),
    .in_valid  (beat_valid),
    .in_data   (beat),
    .in_ready  (beat_ready),
    .tvalid    (m_axis_emit_tvalid),
    .tdata     ({m_axis_emit_tlast, m_axis_emit_tkeep, m_axis_emit_tdata}),
    .tready    (m_axis_emit_tready)
  );

endmodule
