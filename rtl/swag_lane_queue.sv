module swag_lane_queue #(
  parameter int WIDTH = 63,
  parameter int BANK_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            write,
  input  logic [3:0][WIDTH-1:0] write_data,
  output logic [3:0]            full,
  output logic [3:0]            nearly_full,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  head_pop,
  input  logic                  pop_next,
  output logic [3:0]            pop_ahead,
  output logic [3:0]            pop_return
);

  localparam int POINTER = BANK_DEPTH > 1 ? $clog2(BANK_DEPTH) : 1;
  localparam int COUNT = $clog2(BANK_DEPTH + 1);
  localparam int ORDER_DEPTH = 4 * BANK_DEPTH;
  localparam int ORDER_POINTER = $clog2(ORDER_DEPTH);

  logic [WIDTH-1:0]         entry [4][BANK_DEPTH];
  logic [POINTER-1:0]       write_pointer [4];
  logic [POINTER-1:0]       read_pointer [4];
  logic [COUNT-1:0]         count [4];
  logic [WIDTH-1:0]         bank_head [4];

  logic [3:0]               order [ORDER_DEPTH];
  logic [3:0]               order_head;
  logic [ORDER_POINTER-1:0] order_write;
  logic [ORDER_POINTER-1:0] order_read;
  logic [ORDER_POINTER:0]   order_count;
  logic [3:0]               current;
  logic [3:0]               current_next;
  logic [3:0]               waiting_next;
  logic                     through;
  logic [3:0]               popped_next;
  logic [3:0]               remaining;
  logic [3:0]               first;
  logic                     order_empty;
  logic                     take_order;
  logic                     push_order;
  logic [3:0]               popped;

  // one bank per lane, so every lane writes without steering
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [COUNT-1:0]   count_next;
    logic [COUNT-1:0]   level_next;
    // entries are selected by comparing pointers, so no index passes the end
    for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write[bank] && write_pointer[bank] == POINTER'(index)) begin
          entry[bank][index] <= write_data[bank];
        end
      end
    end

    always_comb begin
      bank_head[bank] = entry[bank][0];
      for (int index = 1; index < BANK_DEPTH; index++) begin
        if (read_pointer[bank] == POINTER'(index)) begin
          bank_head[bank] = entry[bank][index];
        end
      end
    end

    // The writer checks both flags against the write it has in flight. They
    // are registered, yet already count the pop of the cycle in which they
    // are read, because that pop follows from the next state alone.
    assign count_next = count[bank] + COUNT'(write[bank]) - COUNT'(popped[bank]);
    assign level_next = count_next - COUNT'(popped_next[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        count[bank] <= '0;
        full[bank] <= 1'b0;
        nearly_full[bank] <= 1'b0;
      end else begin
        if (write[bank]) begin
          write_pointer[bank] <= write_pointer[bank] == POINTER'(BANK_DEPTH - 1) ? '0 : write_pointer[bank] + 1'b1;
        end
        if (popped[bank]) begin
          read_pointer[bank] <= read_pointer[bank] == POINTER'(BANK_DEPTH - 1) ? '0 : read_pointer[bank] + 1'b1;
        end
        count[bank] <= count_next;
        full[bank] <= level_next == COUNT'(BANK_DEPTH);
        nearly_full[bank] <= level_next == COUNT'(BANK_DEPTH - 1);
      end
    end

  end

  // The lane mask of the group at the head is kept in a register, and the
  // masks of the groups behind it wait in arrival order.
  assign first = current & (~current + 4'd1);
  assign head_valid = current != 4'd0;
  assign popped = head_pop ? first : 4'd0;
  assign remaining = current & ~popped;
  assign order_empty = order_count == '0;
  assign take_order = remaining == 4'd0 && !order_empty;
  assign push_order = |write && !(remaining == 4'd0 && order_empty);
  assign through = remaining == 4'd0 && order_empty;
  assign waiting_next = remaining != 4'd0 ? remaining : order_head;
  assign current_next = through ? write : waiting_next;
  assign popped_next = pop_next ? current_next & (~current_next + 4'd1) : 4'd0;

  always_comb begin
    head_data = bank_head[0];
    for (int bank = 3; bank >= 1; bank--) begin
      if (first[bank]) begin
        head_data = bank_head[bank];
      end
    end
  end

  for (genvar index = 0; index < ORDER_DEPTH; index++) begin : g_order
    always_ff @(posedge clk) begin
      if (push_order && order_write == ORDER_POINTER'(index)) begin
        order[index] <= write;
      end
    end
  end

  always_comb begin
    order_head = order[0];
    for (int index = 1; index < ORDER_DEPTH; index++) begin
      if (order_read == ORDER_POINTER'(index)) begin
        order_head = order[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      current <= 4'd0;
    end else begin
      if (push_order) begin
        order_write <= order_write == ORDER_POINTER'(ORDER_DEPTH - 1) ? '0 : order_write + 1'b1;
      end
      if (take_order) begin
        order_read <= order_read == ORDER_POINTER'(ORDER_DEPTH - 1) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + (ORDER_POINTER + 1)'(push_order) - (ORDER_POINTER + 1)'(take_order);
      current <= current_next;
    end
  end

  // A writer that keeps credits gets one back a cycle ahead of the pop of
  // its entry, which the next state already decides. A group written into an
  // empty queue is popped before the writer could learn of it, so its pop is
  // returned at the pop itself, from a register.
  assign pop_ahead = pop_next && !through ? waiting_next & (~waiting_next + 4'd1) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_return <= 4'd0;
    end else begin
      pop_return <= pop_next && through ? write & (~write + 4'd1) : 4'd0;
    end
  end

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  // the writer checks room before every write
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    always @(posedge clk) begin
      if (checks_armed && rst_n && write[bank] && count[bank] == COUNT'(BANK_DEPTH) && !popped[bank]) begin
        assert (1'b0);
      end
    end
  end

endmodule
