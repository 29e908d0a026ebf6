module swag_axis_out #(
  parameter int WIDTH = 8,
  parameter int CONTROL_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             tvalid,
  output logic [WIDTH-1:0] tdata,
  input  logic             tready
);

  // The ready pin loads the output register directly, because the register
  // must change at the edge of the transfer and cannot wait for a copy of
  // ready. The producer sees the same condition as in_ready.
  assign in_ready = !tvalid || tready;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      tvalid <= 1'b0;
    end else if (in_ready) begin
      tvalid <= in_valid;
    end
  end

  // control bits at the top of the word are reset, so they are never unknown
  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      tdata[DATA_BITS-1:0] <= in_data[DATA_BITS-1:0];
    end
  end

  if (CONTROL_BITS > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        tdata[WIDTH-1:DATA_BITS] <= '0;
      end else if (in_ready && in_valid) begin
        tdata[WIDTH-1:DATA_BITS] <= in_data[WIDTH-1:DATA_BITS];
      end
    end
  end

endmodule
