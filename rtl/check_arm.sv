// Simulation aid: arms a module's assertions once its reset has held for eight clock edges.
// The deepest path of reset registers, from the engine's reset pin to a slice's own reset
// register, is four edges long, so a start from random register state, in which a reset
// register may read as active for a few edges before the pin's value reaches it, never arms the
// checks. The specification's reset of at least 16 cycles always does. The output feeds
// assertions alone, so synthesis, which reads no assertion, drops this module.
module check_arm (
  input  logic clk,
  input  logic in_reset,
  output logic armed
);

  logic [3:0] reset_edges = 4'd0;

  always @(posedge clk) begin
    if (reset_edges != 4'd8) begin
      reset_edges <= in_reset ? reset_edges + 4'd1 : 4'd0;
    end
  end

  assign armed = reset_edges == 4'd8;

endmodule
