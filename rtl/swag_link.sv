module swag_link #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(in_valid) - 2'(out_pop);
    end
  end

  // room comes from the count alone, so no ready path runs along the chain
  assign room = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  always @(posedge clk) begin
    if (checks_armed && rst_n && in_valid && count == 2'd2 && !out_pop) begin
      assert (1'b0);
    end
  end

endmodule
