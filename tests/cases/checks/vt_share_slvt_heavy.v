// ten cells, four of them SLVT (40%); the threshold share check must fail on it
module swag_slice(a, y);
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_R c0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L c1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL c2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_SL c3 (.A(n[2]), .Y(n[3]));
  INVx2_ASAP7_75t_R c4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL c5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R c6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_SL c7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_R c8 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_L c9 (.A(n[8]), .Y(y));
endmodule
