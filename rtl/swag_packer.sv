module swag_packer #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         north_valid,
  input  logic [125:0] north_item,
  output logic         north_pop,
  input  logic         south_valid,
  input  logic [125:0] south_item,
  output logic         south_pop,
  output logic         beat_valid,
  output logic [288:0] beat,
  input  logic         beat_ready,
  output logic         advance
);

  localparam int COUNT = $clog2(NUM_SLICES + 1);

  logic             north_record;
  logic             south_record;
  logic             north_marker;
  logic             south_marker;
  logic [COUNT-1:0] markers;
  logic [COUNT-1:0] markers_next;
  logic             close_done;
  logic [127:0]     north_emit;
  logic [127:0]     south_emit;
  logic [127:0]     low_record;
  logic [127:0]     high_record;
  logic [31:0]      keep;
  logic [47:0]      north_key;
  logic [47:0]      south_key;

  // slice id from the chain position, slot and tag from the record
  swag_unhash u_unhash_north (
    .hash({north_item[125:123], north_item[44:0]}),
    .key (north_key)
  );

  swag_unhash u_unhash_south (
    .hash({south_item[125:123], south_item[44:0]}),
    .key (south_key)
  );

  assign north_emit = {3'd0, north_item[121:45], north_key};
  assign south_emit = {3'd0, south_item[121:45], south_key};

  // one item from each chain per beat, a lone record going out alone
  assign north_record = north_valid && !north_item[122];
  assign south_record = south_valid && !south_item[122];
  assign north_marker = north_valid && north_item[122];
  assign south_marker = south_valid && south_item[122];
  assign markers_next = markers + COUNT'(north_marker) + COUNT'(south_marker);
  assign close_done = markers_next == COUNT'(NUM_SLICES);

  assign north_pop = north_valid && beat_ready;
  assign south_pop = south_valid && beat_ready;

  assign low_record = north_record ? north_emit : south_emit;
  assign high_record = south_emit;
  assign keep = {{16{north_record && south_record}}, {16{north_record || south_record}}};

  assign beat_valid = beat_ready && (north_record || south_record || close_done);
  assign beat = {close_done, keep, high_record & {128{north_record && south_record}}, low_record & {128{north_record || south_record}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers <= '0;
      advance <= 1'b0;
    end else begin
      if (beat_ready) begin
        markers <= close_done ? '0 : markers_next;
      end
      advance <= beat_ready && close_done;
    end
  end

endmodule
