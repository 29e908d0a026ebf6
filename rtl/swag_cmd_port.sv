module swag_cmd_port #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [62:0] head_data,
  output logic        head_pop,
  output logic        cmd_valid,
  output logic [62:0] cmd_data,
  input  logic        cmd_credit
);

  logic        credit_return;
  localparam int COUNT = $clog2(CREDITS + 1);

  logic [COUNT-1:0] credits;
  logic        send;
  logic        is_close;
  logic        split;
  logic        follow;
  logic [62:0] command;

  // A close whose watermark crossed more than W panes carries a clear, which
  // is sent from the same entry on the next credit.
  assign is_close = head_data[1:0] == 2'd2;
  assign split = is_close && head_data[22] && !follow;
  assign send = head_valid && credits != '0;
  assign head_pop = send && !split;

  // Only a close has bits to hide: its clear's window and sequence sit in
  // 21:6, where the clear itself wants them in 17:2.
  assign command[62:22] = is_close ? 41'd0 : head_data[62:22];
  assign command[21:6] = follow ? {4'd0, head_data[21:10]} : is_close ? 16'd0 : head_data[21:6];
  assign command[5:2] = follow ? head_data[9:6] : head_data[5:2];
  assign command[1:0] = follow ? 2'd3 : head_data[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= COUNT'(CREDITS);
      follow <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      credit_return <= cmd_credit;
      credits <= credits - COUNT'(send) + COUNT'(credit_return);
      if (send) begin
        follow <= split;
      end
      cmd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cmd_data <= command;
    end
  end

endmodule
