module swag_reset #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  ingest_rst_n,
  output logic                  emit_rst_n,
  output logic [NUM_SLICES-1:0] strip_rst_n,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic pin_rst_n;
  logic north_rst_n;
  logic south_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // region registers
  always_ff @(posedge clk) begin
    ingest_rst_n <= pin_rst_n;
    emit_rst_n <= pin_rst_n;
    north_rst_n <= pin_rst_n;
    south_rst_n <= pin_rst_n;
  end

  // one register per slice, fed from its strip
  for (genvar index = 0; index < NUM_SLICES; index++) begin : g_slice
    if (index < NUM_SLICES / 2) begin : g_north
      assign strip_rst_n[index] = north_rst_n;
    end else begin : g_south
      assign strip_rst_n[index] = south_rst_n;
    end

    always_ff @(posedge clk) begin
      slice_rst_n[index] <= strip_rst_n[index];
    end
  end

endmodule
