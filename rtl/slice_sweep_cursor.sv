module slice_sweep_cursor (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] stepable,
  input  logic         sweeping,
  input  logic         issue_step,
  input  logic [6:0]   issue_slot,
  output logic         cursor_valid,
  output logic [6:0]  cursor_slot
);

  logic [127:0] needs_step;
  logic [127:0] issued;
  logic [15:0]  group_any;
  logic [2:0]   group_first [16];
  logic [3:0]   first_group;
  logic         any_group;

  // a slot stepped this cycle drops out at once, the rest follow a cycle late
  always_comb begin
    issued = '0;
    issued[issue_slot] = issue_step;
  end

  always_ff @(posedge clk) begin
    if (reset || !sweeping) begin
      needs_step <= '0;
    end else begin
      needs_step <= stepable & ~issued;
    end
  end

  // find first, in groups of eight
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [7:0] bits;

    assign bits = needs_step[group * 8 +: 8];
    assign group_any[group] = |bits;

    always_comb begin
      group_first[group] = 3'd0;
      for (int index = 7; index >= 0; index--) begin
        if (bits[index]) begin
          group_first[group] = 3'(index);
        end
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (group_any[index]) begin
        first_group = 4'(index);
      end
    end
  end

  assign any_group = |group_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_valid <= 1'b0;
    end else begin
      cursor_valid <= any_group;
    end
  end

  always_ff @(posedge clk) begin
    cursor_slot <= {first_group, group_first[first_group]};
  end

endmodule
