module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in))) begin
      $error("fakeram7_128x64: access with unknown write enable or address");
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    // as in the kit's model, a write returns the old word and an idle cycle leaves the output unknown
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
