module swag_spill_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic [NUM_SLICES-1:0]        strip_rst_n,
  input  logic                         emit_rst_n,
  input  logic                         port_rst_n,
  input  logic [NUM_SLICES-1:0]        spill_valid,
  output logic [NUM_SLICES-1:0]        spill_ready,
  input  logic [NUM_SLICES-1:0][127:0] spill_data,
  input  logic                         late_valid,
  input  logic [109:0]                 late_data,
  output logic                         late_pop,
  output logic [127:0]                 m_axis_spill_tdata,
  output logic                         m_axis_spill_tvalid,
  input  logic                         m_axis_spill_tready
);

  localparam int HALF = NUM_SLICES / 2;

  logic [NUM_SLICES-1:0]        stage_valid;
  logic [NUM_SLICES-1:0]        stage_stays;
  logic [NUM_SLICES-1:0]        stage_comes;
  logic [NUM_SLICES-1:0][75:0]  stage_data;
  logic [NUM_SLICES-1:0]        stage_pop;
  logic [1:0]                   end_room;
  logic [1:0]                   end_valid;
  logic [1:0][75:0]             end_data;
  logic [1:0]                   end_pop;
  logic [1:0]                   late_credits;
  logic                         late_return;
  logic                         top_valid;
  logic [109:0]                 top_data;
  logic                         top_pop;
  logic [2:0]                   source_valid;
  logic [2:0]                   source_pop;
  logic [1:0]                   turn;
  logic [1:0]                   pick;
  logic [109:0]                 picked;
  logic [47:0]                  key;
  logic                         record_ready;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_stage
    logic        up_valid;
    logic        up_stays;
    logic        up_comes;
    logic [75:0] up_data;
    logic        up_pop;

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
      .SLICE_WIDTH(73),
      .SLICE_ID   (3'(slice)),
      .UPSTREAM   (slice % HALF),
      .FRAMED     (1'b0)
    ) u_stage (
      .clk        (clk),
      .rst_n      (strip_rst_n[slice]),
      .slice_valid(spill_valid[slice]),
      .slice_data (spill_data[slice][72:0]),
      .slice_ready(spill_ready[slice]),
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
      .advance    (1'b0)
    );
  end

  // Each chain ends in a link beside the spill port, so the wire from the
  // chain's last stage has a cycle of its own.
  for (genvar chain = 0; chain < 2; chain++) begin : g_end
    localparam int LAST = chain == 0 ? HALF - 1 : NUM_SLICES - 1;

    assign stage_pop[LAST] = stage_valid[LAST] && end_room[chain];

    swag_link #(
      .WIDTH(76)
    ) u_end_link (
      .clk      (clk),
      .rst_n    (emit_rst_n),
      .in_valid (stage_pop[LAST]),
      .in_data  (stage_data[LAST]),
      .room     (end_room[chain]),
      .out_valid(end_valid[chain]),
      .out_data (end_data[chain]),
      .out_pop  (end_pop[chain])
    );
  end

  // Late and early spills arrive along the central channel. The late queue
  // keeps a credit for each entry of the link and gets it back a cycle after
  // the link's pop, so no ready crosses the die.
  assign late_pop = late_valid && late_credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!emit_rst_n) begin
      late_credits <= 2'd2;
      late_return <= 1'b0;
    end else begin
      late_credits <= late_credits - 2'(late_pop) + 2'(late_return);
      late_return <= top_pop;
    end
  end

  swag_link #(
    .WIDTH(110)
  ) u_late_link (
    .clk      (clk),
    .rst_n    (emit_rst_n),
    .in_valid (late_pop),
    .in_data  (late_data),
    .room     (),
    .out_valid(top_valid),
    .out_data (top_data),
    .out_pop  (top_pop)
  );

  // round robin over the north chain, the south chain and the top's own spills
  assign source_valid = {top_valid, end_valid};

  always_comb begin
    case (turn)
      2'd1: pick = source_valid[1] ? 2'd1 : source_valid[2] ? 2'd2 : 2'd0;
      2'd2: pick = source_valid[2] ? 2'd2 : source_valid[0] ? 2'd0 : 2'd1;
      default: pick = source_valid[0] ? 2'd0 : source_valid[1] ? 2'd1 : 2'd2;
    endcase
  end

  always_comb begin
    case (pick)
      2'd0: picked = {2'd1, end_data[0][72:61], 32'd0, end_data[0][60:45], end_data[0][75:73], end_data[0][44:0]};
      2'd1: picked = {2'd1, end_data[1][72:61], 32'd0, end_data[1][60:45], end_data[1][75:73], end_data[1][44:0]};
      default: picked = top_data;
    endcase
  end

  assign source_pop = record_ready && |source_valid ? 3'b001 << pick : 3'b000;
  assign end_pop = source_pop[1:0];
  assign top_pop = source_pop[2];

  always_ff @(posedge clk) begin
    if (!emit_rst_n) begin
      turn <= 2'd0;
    end else if (|source_pop) begin
      turn <= pick == 2'd2 ? 2'd0 : pick + 2'd1;
    end
  end

  swag_unhash u_unhash (
    .hash(picked[47:0]),
    .key (key)
  );

  swag_axis_out #(
    .WIDTH(128),
    .SKID (1'b1)
  ) u_spill_port (
    .clk       (clk),
    .rst_n     (emit_rst_n),
    .port_rst_n(port_rst_n),
    .in_valid  (|source_pop),
    .in_data   ({18'd0, picked[109:48], key}),
    .in_ready  (record_ready),
    .tvalid    (m_axis_spill_tvalid),
    .tdata     (m_axis_spill_tdata),
    .tready    (m_axis_spill_tready)
  );

endmodule
