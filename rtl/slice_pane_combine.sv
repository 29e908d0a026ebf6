module slice_pane_combine (
  input  logic [63:0] stored,
  input  logic [63:0] previous,
  input  logic        take_previous,
  input  logic        take_zero,
  input  logic [15:0] value,
  output logic [63:0] combined
);

  logic [63:0] pane;
  logic [31:0] sum;
  logic [15:0] count;
  logic [15:0] maximum;

  // same-key select
  always_comb begin
    if (take_previous) begin
      pane = previous;
    end else if (take_zero) begin
      pane = 64'd0;
    end else begin
      pane = stored;
    end
  end

  assign sum = pane[31:0] + {16'd0, value};
  assign count = pane[47:32] + 16'd1;
  assign maximum = value > pane[63:48] ? value : pane[63:48];
  assign combined = {maximum, count, sum};

endmodule
