module swag_pane #(
  parameter int NUM_SLICES = 8,
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        group_valid,
  input  logic [3:0]                  group_lane,
  input  logic [3:0][1:0]             group_kind,
  input  logic [3:0][47:0]            group_field,
  input  logic [3:0][15:0]            group_value,
  input  logic [3:0][31:0]            group_time,
  input  logic [3:0]                  group_control,
  input  logic [1:0]                  group_control_kind,
  input  logic [1:0]                  group_control_operation,
  input  logic [31:0]                 group_control_argument,
  input  logic [31:0]                 group_control_time,
  output logic                        group_take,
  input  logic [NUM_SLICES-1:0]       queue_pop_ahead,
  input  logic [NUM_SLICES-1:0]       queue_pop_return,
  output logic [NUM_SLICES-1:0][3:0]  queue_write,
  output logic [3:0][62:0]            queue_data,
  input  logic [3:0]                  late_full,
  input  logic [3:0]                  late_nearly_full,
  output logic [3:0]                  late_write,
  output logic [3:0][109:0]           late_data
);

  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_WATERMARK = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;
  localparam logic [1:0] SET_WINDOW = 2'd0;
  localparam logic [1:0] SET_LENGTH = 2'd1;
  localparam logic [1:0] CLEAR = 2'd2;
  localparam int CREDIT = $clog2(QUEUE_DEPTH + 1);

  // pane state
  logic [3:0]  window;
  logic [31:0] pane_length;
  logic [31:0] pane_start;
  logic [31:0] pane_end;
  logic        pane_end_beyond;
  logic [11:0] sequence_number;
  logic [3:0]  pending_window;
  logic [31:0] pending_length;
  logic [31:0] boundary [1:9];
  logic        boundary_beyond [1:9];

  // issue
  logic                       group_broadcast;
  logic [NUM_SLICES-1:0][3:0] need;
  logic [3:0]                 late_need;
  logic [3:0]                 late_spill;
  logic [NUM_SLICES-1:0][3:0] s2_need;
  logic [3:0]                 s2_late_need;
  logic                       room;
  logic                       blocked;

  // queue credits
  logic [CREDIT-1:0]          credit [NUM_SLICES];
  logic [NUM_SLICES-1:0][8:1] enough;
  logic [NUM_SLICES-1:0]      slice_room;

  // stage 1: watermark and configuration
  logic             s1_valid;
  logic [3:0]       s1_lane;
  logic [3:0][1:0]  s1_kind;
  logic [3:0][47:0] s1_field;
  logic [3:0][15:0] s1_value;
  logic [3:0][31:0] s1_time;
  logic [3:0]       s1_control;
  logic [1:0]       s1_control_kind;
  logic [1:0]       s1_operation;
  logic [31:0]      s1_argument;
  logic [31:0]      s1_mark;
  logic             s1_watermark;
  logic             s1_clear;
  logic             s1_set_window;
  logic             s1_set_length;
  logic             s1_broadcast;
  logic [9:1]       reach;
  logic [3:0]       crossed;
  logic             need_divide;
  logic             hold;
  logic             advance;
  logic             close_now;
  logic [31:0]      crossed_start;
  logic [31:0]      crossed_end;
  logic             crossed_end_beyond;
  logic [31:0]      next_start;
  logic [31:0]      next_end;
  logic             next_end_beyond;
  logic [11:0]      next_sequence;
  logic [3:0]       close_count;
  logic             then_clear;
  logic [32:0]      clear_end;
  logic [35:0]      start_plus [1:9];
  logic [35:0]      length_times [1:9];
  logic [33:0]      times_three;
  logic [34:0]      times_five;
  logic [34:0]      times_seven;
  logic [35:0]      times_nine;

  logic             divide_busy;
  logic             divide_done;
  logic [11:0]      divide_quotient;
  logic [31:0]      divide_start;
  logic [31:0]      divide_end;
  logic             divide_end_beyond;

  // stage 2: queue writes
  logic             s2_valid;
  logic [3:0]       s2_lane;
  logic [3:0][1:0]  s2_kind;
  logic [3:0][47:0] s2_field;
  logic [3:0][15:0] s2_value;
  logic [3:0][31:0] s2_time;
  logic [3:0]       s2_late;
  logic [3:0]       s1_skip;
  logic [3:0]       s2_skip;
  logic [11:0]      s2_sequence;
  logic             s2_close;
  logic             s2_clear;
  logic [3:0]       s2_close_count;
  logic             s2_then_clear;
  logic [3:0]       s2_command_window;
  logic [11:0]      s2_command_sequence;
  logic [3:0]       first_late;
  logic [3:0]       first_early;

  // issue
  assign group_broadcast = group_control_kind == KIND_WATERMARK
                        || (group_control_kind == KIND_CONFIG && group_control_operation == CLEAR);

  // A watermark or clear reads the boundaries one cycle after the previous
  // one has moved the pane start, and two cycles after a clear, whose new
  // length reaches the boundaries through the registered multiples.
  assign blocked = |group_control && group_broadcast
                && ((s1_valid && s1_broadcast) || (s2_valid && s2_clear));
  assign group_take = group_valid && !hold && !blocked;

  always_ff @(posedge clk) begin
    if (!hold) begin
      s1_lane <= group_lane;
      s1_kind <= group_kind;
      s1_field <= group_field;
      s1_value <= group_value;
      s1_time <= group_time;
      s1_control <= group_control;
      s1_control_kind <= group_control_kind;
      s1_operation <= group_control_operation;
      s1_argument <= group_control_argument;
      s1_mark <= group_control_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid <= group_take;
    end
  end

  // Stage 1 waits until each slice's queue has a credit for every write of
  // the group after the writes of stage 2. A credit is spent by the write
  // and given back by the queue a cycle ahead of the pop, straight into the
  // count, so the wires from the far queues end at a register here and not
  // on the path to the hold of stage 1.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_need
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign need[slice][lane] = s1_valid && s1_lane[lane]
                              && ((s1_kind[lane] == KIND_EVENT && s1_field[lane][47:45] == 3'(slice))
                               || (s1_control[lane] && s1_broadcast));
    end
  end

  // Any event of stage 1 waits for its late queue lane, so the compares stay
  // off this path, but only events that spill count as in flight from stage 2.
  for (genvar lane = 0; lane < 4; lane++) begin : g_late_need
    assign late_need[lane] = s1_valid && s1_lane[lane] && s1_kind[lane] == KIND_EVENT;
    assign late_spill[lane] = late_need[lane] && (first_late[lane] || first_early[lane]);
  end

  // The count is registered with the flags enough[k] (count >= k), and the
  // hold reads only the flags and a one-hot count of the writes of stage 2,
  // which equals the popcount of queue_write. The returns come late from the
  // strips, so the sums for zero, one and two returns are formed ahead and
  // the returns select.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit
    logic [4:0]        s2_written;
    logic [CREDIT-1:0] spent;
    logic [CREDIT-1:0] after [3];
    logic [8:1]        enough_after [3];
    logic [1:0]        returned;
    logic [4:0]        covered;

    always_comb begin
      spent = credit[slice];
      for (int writes = 1; writes <= 4; writes++) begin
        if (s2_written[writes]) begin
          spent = credit[slice] - CREDIT'(writes);
        end
      end
    end

    for (genvar returns = 0; returns < 3; returns++) begin : g_after
      assign after[returns] = spent + CREDIT'(returns);
      for (genvar k = 1; k <= 8; k++) begin : g_enough
        assign enough_after[returns][k] = after[returns] >= CREDIT'(k);
      end
    end

    assign returned = 2'(queue_pop_ahead[slice]) + 2'(queue_pop_return[slice]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= CREDIT'(QUEUE_DEPTH);
        enough[slice] <= '1;
      end else begin
        credit[slice] <= after[returned];
        enough[slice] <= enough_after[returned];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s2_written <= 5'd1;
      end else begin
        s2_written <= advance ? 5'd1 << $countones(need[slice] & ~s1_skip) : 5'd1;
      end
    end

    // covered[n]: the credits cover n writes of stage 1 on top of those of stage 2
    assign covered[0] = 1'b1;
    for (genvar writes = 1; writes <= 4; writes++) begin : g_covered
      assign covered[writes] = |(s2_written & enough[slice][writes+4:writes]);
    end

    assign slice_room[slice] = covered[$countones(need[slice])];
  end

  assign room = &slice_room
             && (late_need & (late_full | (late_nearly_full & s2_late_need))) == 4'd0;

  // the checks wait for a reset of eight edges, and judge no random state before one
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );

  // The debit lands with the write, so a credit count plus the entries of its queue equals the
  // depth in every cycle, but for a credit given back a cycle ahead of its pop. The entries are
  // counted here from the writes of stage 2 and the pops that the returns stand for.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_credit_check
    logic [CREDIT:0] held;
    logic            returned_ahead;

    always @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
        returned_ahead <= 1'b0;
      end else begin
        held <= held + (CREDIT + 1)'($countones(queue_write[slice])) - (CREDIT + 1)'(returned_ahead)
              - (CREDIT + 1)'(queue_pop_return[slice]);
        returned_ahead <= queue_pop_ahead[slice];
      end
    end

    always @(posedge clk) begin
      if (checks_armed && rst_n && (CREDIT + 1)'(credit[slice]) + held != (CREDIT + 1)'(QUEUE_DEPTH) + (CREDIT + 1)'(returned_ahead)) begin
        assert (1'b0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_need <= '0;
      s2_late_need <= 4'd0;
    end else begin
      s2_need <= advance ? need : '0;
      s2_late_need <= advance ? late_spill : 4'd0;
    end
  end

  // stage 1 decode
  assign s1_watermark = s1_valid && |s1_control && s1_control_kind == KIND_WATERMARK;
  assign s1_clear = s1_valid && |s1_control && s1_control_kind == KIND_CONFIG && s1_operation == CLEAR;
  assign s1_set_window = s1_valid && |s1_control && s1_control_kind == KIND_CONFIG && s1_operation == SET_WINDOW
                      && s1_argument[3:0] >= 4'd1 && s1_argument[3:0] <= 4'd8;
  assign s1_set_length = s1_valid && |s1_control && s1_control_kind == KIND_CONFIG && s1_operation == SET_LENGTH
                      && s1_argument != 32'd0;
  assign s1_broadcast = |s1_control && (s1_control_kind == KIND_WATERMARK
                                        || (s1_control_kind == KIND_CONFIG && s1_operation == CLEAR));

  // panes crossed, against the boundaries P + i L
  for (genvar index = 1; index <= 9; index++) begin : g_reach
    assign reach[index] = !boundary_beyond[index] && s1_mark >= boundary[index];
  end

  always_comb begin
    crossed = 4'd0;
    crossed_start = pane_start;
    crossed_end = pane_end;
    crossed_end_beyond = pane_end_beyond;
    for (int index = 1; index <= 8; index++) begin
      if (reach[index]) begin
        crossed = 4'(index);
        crossed_start = boundary[index];
        crossed_end = boundary[index+1];
        crossed_end_beyond = boundary_beyond[index+1];
      end
    end
  end

  // nine panes or more go to the divider while ingest waits
  assign need_divide = s1_watermark && reach[9];
  assign hold = (need_divide && !divide_done) || !room;
  assign advance = !hold;

  swag_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (need_divide && !divide_busy && !divide_done),
    .accept        (advance),
    .mark          (s1_mark),
    .pane_start    (pane_start),
    .pane_length   (pane_length),
    .busy          (divide_busy),
    .done          (divide_done),
    .quotient      (divide_quotient),
    .new_start     (divide_start),
    .new_end       (divide_end),
    .new_end_beyond(divide_end_beyond)
  );

  assign close_now = s1_watermark && advance && reach[1];
  assign next_start = need_divide ? divide_start : crossed_start;
  assign next_end = need_divide ? divide_end : crossed_end;
  assign next_end_beyond = need_divide ? divide_end_beyond : crossed_end_beyond;
  assign next_sequence = sequence_number + (need_divide ? divide_quotient : {8'd0, crossed});
  assign close_count = need_divide || crossed > window ? window : crossed;
  assign then_clear = need_divide || crossed > window;
  assign clear_end = {1'b0, s1_mark} + {1'b0, pending_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 4'd1;
      pane_length <= 32'd4096;
      pane_start <= 32'd0;
      pane_end <= 32'd4096;
      pane_end_beyond <= 1'b0;
      sequence_number <= 12'd0;
      pending_window <= 4'd1;
      pending_length <= 32'd4096;
    end else begin
      if (close_now) begin
        pane_start <= next_start;
        pane_end <= next_end;
        pane_end_beyond <= next_end_beyond;
        sequence_number <= next_sequence;
      end
      if (s1_clear && advance) begin
        window <= pending_window;
        pane_length <= pending_length;
        pane_start <= s1_mark;
        pane_end <= clear_end[31:0];
        pane_end_beyond <= clear_end[32];
        sequence_number <= 12'd0;
      end
      if (s1_set_window && advance) begin
        pending_window <= s1_argument[3:0];
      end
      if (s1_set_length && advance) begin
        pending_length <= s1_argument;
      end
    end
  end

  // The odd multiples of the length are registered, so each boundary P + i L
  // is a single add. It follows the pane start one cycle later and the length
  // two cycles later, and one that passes 2^32 is marked beyond every time.
  always_ff @(posedge clk) begin
    times_three <= {2'd0, pane_length} + {1'd0, pane_length, 1'd0};
    times_five <= {3'd0, pane_length} + {1'd0, pane_length, 2'd0};
    times_seven <= {pane_length, 3'd0} - {3'd0, pane_length};
    times_nine <= {4'd0, pane_length} + {1'd0, pane_length, 3'd0};
  end

  assign length_times[1] = {4'd0, pane_length};
  assign length_times[2] = {3'd0, pane_length, 1'd0};
  assign length_times[3] = {2'd0, times_three};
  assign length_times[4] = {2'd0, pane_length, 2'd0};
  assign length_times[5] = {1'd0, times_five};
  assign length_times[6] = {1'd0, times_three, 1'd0};
  assign length_times[7] = {1'd0, times_seven};
  assign length_times[8] = {1'd0, pane_length, 3'd0};
  assign length_times[9] = times_nine;

  for (genvar index = 1; index <= 9; index++) begin : g_boundary
    assign start_plus[index] = {4'd0, pane_start} + length_times[index];

    always_ff @(posedge clk) begin
      boundary[index] <= start_plus[index][31:0];
      boundary_beyond[index] <= |start_plus[index][35:32];
    end
  end

  // a group ends at its control slot, so every event sees the pane state left by earlier groups
  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    assign first_late[lane] = s1_time[lane] < pane_start;
    assign first_early[lane] = !pane_end_beyond && s1_time[lane] >= pane_end;
  end

  // stage 2
  always_ff @(posedge clk) begin
    s2_lane <= s1_lane;
    s2_kind <= s1_kind;
    s2_field <= s1_field;
    s2_value <= s1_value;
    s2_time <= s1_time;
    s2_late <= first_late;
    s2_sequence <= sequence_number;
    s2_close <= close_now;
    s2_clear <= s1_clear;
    s2_close_count <= close_count;
    s2_then_clear <= then_clear;
    s2_command_window <= s1_clear ? pending_window : window;
    s2_command_sequence <= s1_clear ? 12'd0 : next_sequence;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && advance;
    end
  end

  // lanes that write no command: late and early events, and a watermark that closes no pane
  for (genvar lane = 0; lane < 4; lane++) begin : g_skip
    assign s1_skip[lane] = s1_kind[lane] == KIND_EVENT ? first_late[lane] || first_early[lane]
                                                       : s1_control_kind == KIND_WATERMARK && !reach[1];
  end

  always_ff @(posedge clk) begin
    s2_skip <= s1_skip;
  end

  // commands and late or early spills, straight from registers
  assign queue_write = s2_need & ~{NUM_SLICES{s2_skip}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    // a close carries its following clear in bits the slice never sees
    always_comb begin
      if (s2_kind[lane] == KIND_EVENT) begin
        queue_data[lane] = {s2_value[lane], s2_field[lane][44:7], s2_field[lane][6:0], 2'd1};
      end else if (s2_close) begin
        queue_data[lane] = {40'd0, s2_then_clear, s2_command_sequence, s2_command_window, s2_close_count, 2'd2};
      end else begin
        queue_data[lane] = {45'd0, s2_command_sequence, s2_command_window, 2'd3};
      end
    end

    assign late_write[lane] = s2_valid && s2_lane[lane] && s2_kind[lane] == KIND_EVENT && s2_skip[lane];
    assign late_data[lane] = {s2_late[lane] ? 2'd2 : 2'd3, s2_sequence, s2_time[lane], s2_value[lane], s2_field[lane]};
  end

endmodule
