// a slice whose result_valid register is never reset, so it stays unknown after reset; the reset
// check must fail on it
module swag_slice(clk, rst_n, cmd_valid, cmd_data, cmd_credit, result_valid, result_ready, result_data,
    spill_valid, spill_ready, spill_data, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input cmd_valid;
  input [62:0] cmd_data;
  output cmd_credit;
  output result_valid;
  input result_ready;
  output [127:0] result_data;
  output spill_valid;
  input spill_ready;
  output [127:0] spill_data;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire credit_d;
  wire credit_n;
  wire held;
  wire held_n;

  AND2x2_ASAP7_75t_R credit_gate (.A(cmd_valid), .B(rst_n), .Y(credit_d));
  DFFHQNx1_ASAP7_75t_R credit_reg (.CLK(clk), .D(credit_d), .QN(credit_n));
  INVx1_ASAP7_75t_R credit_out (.A(credit_n), .Y(cmd_credit));
  DFFHQNx1_ASAP7_75t_R result_valid_reg (.CLK(clk), .D(held_n), .QN(held_n));
  INVx1_ASAP7_75t_R result_out (.A(held_n), .Y(result_valid));
  TIELOx1_ASAP7_75t_R spill_tie (.L(spill_valid));
  assign result_data = 128'b0;
  assign spill_data = 128'b0;
  assign scan_out = 4'b0;
endmodule
