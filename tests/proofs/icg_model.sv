// Two-edge model of the kit's integrated clock gate, for the record buffer's clock-gate proof
// only. It follows the cell's Liberty view: a latch_posedge_precontrol gate whose state IQ takes
// ENA or SE while CLK is low and holds while CLK is high, and GCLK = CLK & IQ.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA || SE;
    end
  end

  assign GCLK = CLK && iq;

endmodule
