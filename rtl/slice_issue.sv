module slice_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        head_valid,
  input  logic [62:0] head_data,
  input  logic        second_valid,
  output logic        pop,
  input  logic        head_slot_valid,
  input  logic [3:0]  head_slot_applied,
  input  logic        second_slot_valid,
  input  logic [3:0]  second_slot_applied,
  input  logic        cursor_valid,
  input  logic [6:0]  cursor_slot,
  input  logic        event_in_flight,
  input  logic        pipeline_busy,
  input  logic [6:0]  step_stages,
  input  logic [6:0]  stage_slot [7],
  input  logic        record_release_pipeline,
  input  logic        record_release_output,
  input  logic        spill_release_pipeline,
  input  logic        spill_release_output,
  output logic [1:0]  issue_kind,
  output logic [6:0]  issue_slot,
  output logic [37:0] issue_tag,
  output logic [15:0] issue_value,
  output logic [2:0]  issue_bank,
  output logic [11:0] issue_sequence,
  output logic        issue_step,
  output logic        clear,
  output logic [3:0]  window,
  output logic [3:0]  taken,
  output logic [3:0]  swept,
  output logic        sweeping
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_STEP = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [1:0] COMMAND_EVENT = 2'd1;
  localparam logic [1:0] COMMAND_CLOSE = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd3;

  logic        phase;
  logic [2:0]  open_bank;
  logic [11:0] open_sequence;
  logic [3:0]  pending;
  logic [1:0]  settle;
  logic [6:0]  record_reserved;
  logic [3:0]  spill_reserved;

  logic        head_fresh;
  logic        head_known_valid;
  logic [3:0]  head_known_lag;
  logic        last_step;
  logic [6:0]  last_step_slot;

  logic [6:0]  head_slot;
  logic [3:0]  close_count;
  logic        head_is_event;
  logic        head_is_close;
  logic        head_is_clear;
  logic        stepped_head;
  logic [3:0]  head_lag;
  logic        head_needs_step;
  logic        head_busy;
  logic        cursor_busy;
  logic        record_room;
  logic        spill_room;
  logic [4:0]  pending_after_close;

  logic        take_head_step;
  logic        take_cursor_step;
  logic        take_marker;
  logic        take_event;
  logic        take_close;
  logic        take_clear;
  logic [2:0]  head_step_bank;
  logic [11:0] head_step_sequence;
  logic [2:0]  cursor_step_bank;
  logic [11:0] cursor_step_sequence;
  logic [3:0]  taken_next;
  logic [3:0]  stay_lag;
  logic [3:0]  after_close_lag;
  logic [3:0]  after_pop_lag;

  // head command
  assign head_slot = head_data[8:2];
  assign close_count = head_data[5:2];
  assign head_is_event = head_valid && head_data[1:0] == COMMAND_EVENT;
  assign head_is_close = head_valid && head_data[1:0] == COMMAND_CLOSE;
  assign head_is_clear = head_valid && head_data[1:0] == COMMAND_CLEAR;

  // the head lookups are a cycle old, so a step issued last cycle for the head slot is taken off here
  assign stepped_head = last_step && last_step_slot == head_slot;
  assign head_lag = head_known_lag - {3'd0, stepped_head};
  assign head_needs_step = head_known_valid && head_lag != 4'd0;

  // a slot takes its next step only after the last one wrote its totals and front stack
  always_comb begin
    head_busy = 1'b0;
    cursor_busy = 1'b0;
    for (int stage = 0; stage < 7; stage++) begin
      if (step_stages[stage] && stage_slot[stage] == head_slot) begin
        head_busy = 1'b1;
      end
      if (step_stages[stage] && stage_slot[stage] == cursor_slot) begin
        cursor_busy = 1'b1;
      end
    end
  end

  assign pending = taken - swept;
  assign sweeping = pending != 4'd0;
  assign pending_after_close = {1'b0, pending} + {1'b0, close_count};

  // decisions
  assign take_head_step = phase && head_is_event && head_fresh && head_needs_step && !head_busy && record_room;
  assign take_cursor_step = phase && !take_head_step && settle == 2'd0 && cursor_valid && !cursor_busy && record_room;
  assign take_marker = phase && !take_head_step && settle == 2'd0 && sweeping && !cursor_valid && record_room;
  assign take_event = head_is_event && head_fresh && !head_needs_step && spill_room && !take_head_step && !take_cursor_step && !take_marker;
  assign take_close = head_is_close && pending_after_close <= {1'b0, window} && !event_in_flight;
  assign take_clear = head_is_clear && !sweeping && !pipeline_busy && settle == 2'd0;
  assign pop = take_event || take_close || take_clear;
  assign clear = take_clear;

  // issued operation
  always_comb begin
    if (take_head_step || take_cursor_step) begin
      issue_kind = KIND_STEP;
    end else if (take_marker) begin
      issue_kind = KIND_MARKER;
    end else if (take_event) begin
      issue_kind = KIND_EVENT;
    end else begin
      issue_kind = KIND_NONE;
    end
  end

  // closed pane of each step kind
  assign head_step_bank = open_bank - head_lag[2:0];
  assign head_step_sequence = open_sequence - {8'd0, head_lag};
  assign cursor_step_bank = open_bank - pending[2:0];
  assign cursor_step_sequence = open_sequence - {8'd0, pending};

  always_comb begin
    if (take_head_step) begin
      issue_bank = head_step_bank;
      issue_sequence = head_step_sequence;
    end else if (take_event) begin
      issue_bank = open_bank;
      issue_sequence = open_sequence;
    end else begin
      issue_bank = cursor_step_bank;
      issue_sequence = cursor_step_sequence;
    end
  end

  assign issue_step = take_head_step || take_cursor_step;
  assign issue_slot = take_cursor_step ? cursor_slot : head_slot;
  assign issue_tag = head_data[46:9];
  assign issue_value = head_data[62:47];

  assign taken_next = take_close ? taken + close_count : taken;

  // run state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      taken <= 4'd0;
      swept <= 4'd0;
      window <= 4'd1;
      open_bank <= 3'd0;
      open_sequence <= 12'd0;
      settle <= 2'd0;
    end else begin
      phase <= !phase;
      taken <= taken_next;
      if (take_marker) begin
        swept <= swept + 4'd1;
      end
      if (take_clear) begin
        window <= head_data[5:2];
        open_bank <= 3'd0;
        open_sequence <= head_data[17:6];
      end else if (take_close) begin
        open_bank <= open_bank + close_count[2:0];
        open_sequence <= open_sequence + {8'd0, close_count};
      end
      // the sweep cursor is two cycles behind a change of the pending closes
      if (take_marker || take_close || take_clear) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // registered lookups of the next head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_fresh <= 1'b0;
      last_step <= 1'b0;
    end else begin
      head_fresh <= (pop ? second_valid : head_valid) && !take_clear;
      last_step <= issue_step;
    end
  end

  // lag of the next head for each way the head can move, so that the decision only selects
  assign stay_lag = taken - head_slot_applied;
  assign after_close_lag = taken + close_count - second_slot_applied;
  assign after_pop_lag = taken - second_slot_applied;

  always_ff @(posedge clk) begin
    last_step_slot <= issue_slot;
    head_known_valid <= pop ? second_slot_valid : head_slot_valid;
    if (take_close) begin
      head_known_lag <= after_close_lag;
    end else if (pop) begin
      head_known_lag <= after_pop_lag;
    end else begin
      head_known_lag <= stay_lag;
    end
  end

  // Records and spills in flight hold room. The room flags are registered:
  // steps and markers issue every other cycle, so last cycle's count bounds
  // the records, while the spill flag is kept one entry short.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_reserved <= 7'd0;
      spill_reserved <= 4'd0;
      record_room <= 1'b0;
      spill_room <= 1'b0;
    end else begin
      record_room <= record_reserved < 7'd64;
      spill_room <= spill_reserved < 4'd7;
      record_reserved <= record_reserved + {6'd0, issue_step || take_marker} - {6'd0, record_release_pipeline} - {6'd0, record_release_output};
      spill_reserved <= spill_reserved + {3'd0, take_event} - {3'd0, spill_release_pipeline} - {3'd0, spill_release_output};
    end
  end

endmodule
