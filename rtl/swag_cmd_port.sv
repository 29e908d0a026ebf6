module swag_cmd_port #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [62:0] head_data,
  output logic        head_pop,
  output logic        pop_next,
  output logic        cmd_valid,
  output logic [62:0] cmd_data,
  input  logic        cmd_credit
);

  localparam int COUNT = $clog2(CREDITS + 1);

  logic             credit_return;
  logic [COUNT-1:0] credits;
  logic [COUNT-1:0] credits_next;
  logic             follow_next;
  logic             send;
  logic             is_close;
  logic             follow;
  logic [15:0]      follow_clear;
  logic [62:0]      command;

  // A close whose watermark crossed more than W panes carries a clear in
  // bits 22:6. The port keeps that clear and sends it on the next credit,
  // ahead of the rest of the queue, so the pop never waits on the data.
  assign is_close = head_data[1:0] == 2'd2;
  assign send = (follow || head_valid) && credits != '0;
  assign head_pop = send && !follow;
  assign credits_next = credits - COUNT'(send) + COUNT'(credit_return);
  assign follow_next = send ? !follow && is_close && head_data[22] : follow;

  // the queue pops in the next cycle if it has a head, as far as the port goes
  assign pop_next = !follow_next && credits_next != '0;

  assign command[62:18] = follow || is_close ? 45'd0 : head_data[62:18];
  assign command[17:6] = follow ? follow_clear[15:4] : is_close ? 12'd0 : head_data[17:6];
  assign command[5:2] = follow ? follow_clear[3:0] : head_data[5:2];
  assign command[1:0] = follow ? 2'd3 : head_data[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= COUNT'(CREDITS);
      follow <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      credit_return <= cmd_credit;
      credits <= credits_next;
      follow <= follow_next;
      cmd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      follow_clear <= head_data[21:6];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cmd_data <= command;
    end
  end

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  // a credit returns only for a command that was sent
  always @(posedge clk) begin
    if (checks_armed && rst_n && credits_next > COUNT'(CREDITS)) begin
      assert (1'b0);
    end
  end

endmodule
