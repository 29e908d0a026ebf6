module sram_1p_128x64 (
  input  logic        clk,
  input  logic        check_enable,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;

  assign chip_enable = read_enable | write_enable;

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // the macro has one port, so a read that meets a write is lost
  always @(posedge clk) begin
    if (check_enable && read_enable && write_enable) begin
      assert (1'b0);
    end
  end

endmodule
