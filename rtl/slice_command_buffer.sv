module slice_command_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        cmd_valid,
  input  logic [62:0] cmd_data,
  output logic        cmd_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic [62:0] head_data,
  output logic        second_valid,
  output logic [62:0] second_data
);

  logic        input_valid;
  logic [62:0] input_data;
  logic [62:0] entries [16];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  count;
  logic [3:0]  read_plus_one;
  logic [3:0]  read_plus_two;
  logic [62:0] entry_at_read;
  logic [62:0] entry_after_read;
  logic [62:0] entry_two_after_read;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      cmd_credit <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
      cmd_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= cmd_data;
  end

  // buffer
  always_ff @(posedge clk) begin
    if (input_valid) begin
      entries[write_pointer] <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, input_valid} - {4'd0, pop};
    end
  end

  // head and second entry are registered with the command written this cycle, both choices ready before the pop
  assign read_plus_one = read_pointer + 4'd1;
  assign read_plus_two = read_pointer + 4'd2;
  assign entry_at_read = input_valid && write_pointer == read_pointer ? input_data : entries[read_pointer];
  assign entry_after_read = input_valid && write_pointer == read_plus_one ? input_data : entries[read_plus_one];
  assign entry_two_after_read = input_valid && write_pointer == read_plus_two ? input_data : entries[read_plus_two];

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= entry_after_read;
      second_data <= entry_two_after_read;
    end else begin
      head_data <= entry_at_read;
      second_data <= entry_after_read;
    end
  end

  assign head_valid = count != 5'd0;
  assign second_valid = count > 5'd1;

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(reset),
    .armed   (checks_armed)
  );

  // the top sends a command only with a credit
  always @(posedge clk) begin
    if (checks_armed && !reset && input_valid && count == 5'd16 && !pop) begin
      assert (1'b0);
    end
  end

endmodule
