module slice_slot_state (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         issue_step,
  input  logic [6:0]   issue_slot,
  input  logic         update_allocate,
  input  logic         update_hit,
  input  logic         update_step,
  input  logic [6:0]   update_slot,
  input  logic [3:0]   update_applied,
  input  logic         update_keep,
  input  logic [3:0]   update_age,
  input  logic [3:0]   update_idle,
  input  logic [6:0]   head_slot,
  output logic         head_valid,
  output logic [3:0]   head_applied,
  input  logic [6:0]   second_slot,
  output logic         second_valid,
  output logic [3:0]   second_applied,
  input  logic [6:0]   e1_slot,
  output logic [3:0]   e1_age,
  input  logic [6:0]   e2_slot,
  output logic         e2_valid,
  input  logic [6:0]   e3_slot,
  output logic         e3_valid,
  output logic [3:0]   e3_age,
  output logic [3:0]   e3_idle,
  output logic         e3_hit_open,
  input  logic [3:0]   swept,
  output logic [127:0] stepable
);

  logic [127:0] valid;
  logic [127:0] hit_open;
  logic [3:0]   applied [128];
  logic [3:0]   age [128];
  logic [3:0]   idle [128];

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic         checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(reset),
    .armed   (checks_armed)
  );

  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic       slot_valid;
    logic       slot_hit_open;
    logic [3:0] slot_applied;
    logic [3:0] slot_age;
    logic [3:0] slot_idle;
    logic       issued;
    logic       updated;

    assign issued = issue_step && issue_slot == 7'(slot);
    assign updated = update_slot == 7'(slot);

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        slot_valid <= 1'b0;
      end else if (update_allocate && updated) begin
        slot_valid <= 1'b1;
      end else if (update_step && updated) begin
        slot_valid <= update_keep;
      end
    end

    // applied closes count up at issue, so no step is issued twice
    always_ff @(posedge clk) begin
      if (issued) begin
        slot_applied <= slot_applied + 4'd1;
      end else if (update_allocate && updated) begin
        slot_applied <= update_applied;
      end
    end

    always_ff @(posedge clk) begin
      if (update_allocate && updated) begin
        slot_age <= 4'd0;
        slot_idle <= 4'd0;
        slot_hit_open <= 1'b1;
      end else if (update_step && updated) begin
        slot_age <= update_age;
        slot_idle <= update_idle;
        slot_hit_open <= 1'b0;
      end else if (update_hit && updated) begin
        slot_hit_open <= 1'b1;
      end
    end

    assign valid[slot] = slot_valid;
    assign hit_open[slot] = slot_hit_open;
    assign applied[slot] = slot_applied;
    assign age[slot] = slot_age;
    assign idle[slot] = slot_idle;
    assign stepable[slot] = slot_valid && slot_applied == swept;

    // an allocation and a step issue never meet on one slot
    always @(posedge clk) begin
      if (checks_armed && !reset && issued && update_allocate && updated) begin
        assert (1'b0);
      end
    end
  end

  // lookups
  assign head_valid = valid[head_slot];
  assign head_applied = applied[head_slot];
  assign second_valid = valid[second_slot];
  assign second_applied = applied[second_slot];
  assign e2_valid = valid[e2_slot];
  assign e1_age = age[e1_slot];
  assign e3_valid = valid[e3_slot];
  assign e3_age = age[e3_slot];
  assign e3_idle = idle[e3_slot];
  assign e3_hit_open = hit_open[e3_slot];

endmodule
