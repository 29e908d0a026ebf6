module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  proof_pins_1p u_pins (
    .ce  (ce_in),
    .we  (ce_in & we_in),
    .addr(ce_in ? addr_in : 7'd0),
    .wd  (ce_in & we_in ? wd_in : 64'd0),
    .rd  (rd_out)
  );
endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  proof_pins_2p u_pins (
    .ren  (ren_in),
    .raddr(ren_in ? raddr_in : 7'd0),
    .wen  (wen_in),
    .waddr(wen_in ? waddr_in : 7'd0),
    .wdata(wen_in ? wdata_in & wmask_in : 64'd0),
    .rdata(rdata_out)
  );
endmodule

(* blackbox *)
module proof_pins_1p (input logic ce, input logic we, input logic [6:0] addr, input logic [63:0] wd, output logic [63:0] rd);
endmodule

(* blackbox *)
module proof_pins_2p (input logic ren, input logic [6:0] raddr, input logic wen, input logic [6:0] waddr, input logic [63:0] wdata, output logic [63:0] rdata);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
