module swag_command_queue #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       write,
  input  logic [3:0][62:0] write_data,
  output logic             head_valid,
  output logic [62:0]      head_data,
  input  logic             head_pop,
  input  logic             pop_next,
  output logic             pop_ahead,
  output logic             pop_return
);

  localparam int ROWS = DEPTH / 4;
  localparam int ROW = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [62:0]      entry [4][ROWS];
  logic [ROW-1:0]   write_row [4];
  logic [1:0]       write_bank;
  logic [ROW-1:0]   read_row;
  logic [1:0]       read_bank;
  logic [ROW-1:0]   control_row;
  logic [1:0]       control_bank;
  logic [COUNT-1:0] count;
  logic             several;

  logic [3:0][1:0]  lane_bank;
  logic [3:0][3:0]  bank_lane;
  logic [3:0]       bank_write;
  logic [62:0]      bank_data [4];
  logic [62:0]      bank_head [4];
  logic [2:0]       bank_control [4];
  logic [2:0]       head_control;
  logic [2:0]       written;
  logic [COUNT-1:0] count_next;
  logic             left;

  // the writes of a group take consecutive entries in lane order
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane == 0) begin : g_first
      assign lane_bank[lane] = write_bank;
    end else begin : g_next
      assign lane_bank[lane] = write_bank + 2'($countones(write[lane-1:0]));
    end
  end

  assign written = 3'($countones(write));

  // Every bank takes its data from one 4:1 lane select, so each entry has a
  // single write source and synthesis can gate its clock.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_select
      assign bank_lane[bank][lane] = write[lane] && lane_bank[lane] == 2'(bank);
    end

    assign bank_write[bank] = |bank_lane[bank];

    always_comb begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_data[bank] = bank_data[bank] | (bank_lane[bank][lane] ? write_data[lane] : 63'd0);
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_entry
      always_ff @(posedge clk) begin
        if (bank_write[bank] && write_row[bank] == ROW'(row)) begin
          entry[bank][row] <= bank_data[bank];
        end
      end
    end

    always_comb begin
      bank_head[bank] = entry[bank][0];
      for (int row = 1; row < ROWS; row++) begin
        if (read_row == ROW'(row)) begin
          bank_head[bank] = entry[bank][row];
        end
      end
    end

    always_comb begin
      bank_control[bank] = {entry[bank][0][22], entry[bank][0][1:0]};
      for (int row = 1; row < ROWS; row++) begin
        if (control_row == ROW'(row)) begin
          bank_control[bank] = {entry[bank][row][22], entry[bank][row][1:0]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_row[bank] <= '0;
      end else if (bank_write[bank]) begin
        write_row[bank] <= write_row[bank] == ROW'(ROWS - 1) ? '0 : write_row[bank] + 1'b1;
      end
    end
  end

  // The port decides its next pop from bits 22 and 1:0 of the head, on the
  // path to the early credit return. Those bits are selected by a copy of the
  // read pointer, which keeps the fanout of the wide select off that path.
  assign head_control = bank_control[control_bank];

  always_comb begin
    head_data = bank_head[read_bank];
    head_data[22] = head_control[2];
    head_data[1:0] = head_control[1:0];
  end

  // pointers and fill
  assign count_next = count + COUNT'(written) - COUNT'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 2'd0;
      read_bank <= 2'd0;
      read_row <= '0;
      control_bank <= 2'd0;
      control_row <= '0;
      count <= '0;
      head_valid <= 1'b0;
      several <= 1'b0;
    end else begin
      write_bank <= write_bank + 2'(written);
      if (head_pop) begin
        read_bank <= read_bank + 2'd1;
        control_bank <= control_bank + 2'd1;
        if (read_bank == 2'd3) begin
          read_row <= read_row == ROW'(ROWS - 1) ? '0 : read_row + 1'b1;
        end
        if (control_bank == 2'd3) begin
          control_row <= control_row == ROW'(ROWS - 1) ? '0 : control_row + 1'b1;
        end
      end
      count <= count_next;
      head_valid <= count_next != '0;
      several <= count_next > COUNT'(1);
    end
  end

  // An entry that stays after this cycle's pop is popped next cycle if the
  // port allows, so its credit goes back now, a cycle early. A group written
  // into a queue that empties now is popped before the writer could learn of
  // it, so its first pop is returned at the pop itself, from a register.
  assign left = several || (head_valid && !head_pop);
  assign pop_ahead = pop_next && left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_return <= 1'b0;
    end else begin
      pop_return <= pop_next && !left && write != 4'd0;
    end
  end

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  // the writer checks its credits before every write
  always @(posedge clk) begin
    if (checks_armed && rst_n && (COUNT + 1)'(count) + (COUNT + 1)'(written) > (COUNT + 1)'(DEPTH) + (COUNT + 1)'(head_pop)) begin
      assert (1'b0);
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && head_pop && !head_valid) begin
      assert (1'b0);
    end
  end

  // The writer's credit count follows from the writes and the returns, and with the entries it
  // equals the depth in every cycle, but for a return made a cycle ahead of its pop.
  logic [COUNT:0] writer_credits;
  logic           returned_ahead;

  always @(posedge clk) begin
    if (!rst_n) begin
      writer_credits <= (COUNT + 1)'(DEPTH);
      returned_ahead <= 1'b0;
    end else begin
      writer_credits <= writer_credits - (COUNT + 1)'(written) + (COUNT + 1)'(pop_ahead) + (COUNT + 1)'(pop_return);
      returned_ahead <= pop_ahead;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && writer_credits + (COUNT + 1)'(count) != (COUNT + 1)'(DEPTH) + (COUNT + 1)'(returned_ahead)) begin
      assert (1'b0);
    end
  end

endmodule
