module swag_axis_out #(
  parameter int WIDTH = 8,
  parameter int CONTROL_BITS = 0,
  parameter bit SKID = 1'b0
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

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  logic             load;
  logic             take;
  logic [WIDTH-1:0] next_data;

  // The ready pin loads the output register directly, because the register
  // must change at the edge of the transfer and cannot wait for a copy of
  // ready.
  assign load = !tvalid || tready;

  if (SKID) begin : g_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;

    // A skid register behind the output register keeps the item that ready
    // refused, so the producer sees a registered ready and the pin reaches
    // only these two registers.
    assign in_ready = !skid_valid;
    assign take = load && (skid_valid || in_valid);
    assign next_data = skid_valid ? skid_data : in_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= !load && (skid_valid || in_valid);
      end
    end

    always_ff @(posedge clk) begin
      if (!load && !skid_valid && in_valid) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_direct
    // the producer sees the same condition as the output register
    assign in_ready = load;
    assign take = load && in_valid;
    assign next_data = in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      tvalid <= 1'b0;
    end else if (load) begin
      tvalid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tdata[DATA_BITS-1:0] <= next_data[DATA_BITS-1:0];
    end
  end

  // control bits at the top of the word are reset, so they are never unknown
  if (CONTROL_BITS > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        tdata[WIDTH-1:DATA_BITS] <= '0;
      end else if (take) begin
        tdata[WIDTH-1:DATA_BITS] <= next_data[WIDTH-1:DATA_BITS];
      end
    end
  end

endmodule
