module swag_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [62:0]  cmd_data,
  output logic         cmd_credit,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [127:0] spill_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_STEP = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  logic         reset_n_q;
  logic         reset;
  logic         checks_on;

  logic         pop;
  logic         head_valid;
  logic [62:0]  head_data;
  logic         second_valid;
  logic [62:0]  second_data;

  logic [1:0]   issue_kind;
  logic [6:0]   issue_slot;
  logic [37:0]  issue_tag;
  logic [15:0]  issue_value;
  logic [2:0]   issue_bank;
  logic [11:0]  issue_sequence;
  logic         issue_step;
  logic         clear;
  logic [3:0]   window;
  logic [3:0]   taken;
  logic [3:0]   swept;
  logic         sweeping;

  logic         cursor_valid;
  logic [6:0]   cursor_slot;
  logic [127:0] stepable;

  logic         head_slot_valid;
  logic [3:0]   head_slot_applied;
  logic         second_slot_valid;
  logic [3:0]   second_slot_applied;
  logic [3:0]   e1_age;
  logic         e2_valid;
  logic [3:0]   e2_age;
  logic         e3_valid;
  logic         e3_valid_now;
  logic [3:0]   e3_age_now;
  logic [3:0]   e3_idle;
  logic         e3_hit_open;

  logic         event_in_flight;
  logic         pipeline_busy;
  logic [6:0]   step_stages;
  logic [6:0]   stage_slot [7];

  logic [1:0]   e0_kind;
  logic [6:0]   e0_slot;
  logic [37:0]  e0_tag;
  logic [15:0]  e0_value;
  logic [2:0]   e0_bank;
  logic [11:0]  e0_sequence;
  logic [1:0]   e1_kind;
  logic [6:0]   e1_slot;
  logic [37:0]  e1_tag;
  logic [15:0]  e1_value;
  logic [2:0]   e1_bank;
  logic [11:0]  e1_sequence;
  logic [1:0]   e2_kind;
  logic [6:0]   e2_slot;
  logic [37:0]  e2_tag;
  logic [15:0]  e2_value;
  logic [2:0]   e2_bank;
  logic [11:0]  e2_sequence;

  logic [1:0]   e3_kind;
  logic [6:0]   e3_slot;
  logic [37:0]  e3_tag;
  logic [15:0]  e3_value;
  logic [2:0]   e3_bank;
  logic [11:0]  e3_sequence;
  logic [63:0]  e3_pane;
  logic         e3_event_ahead;
  logic         e3_step_ahead;
  logic [57:0]  e3_key_state;
  logic         e3_key_state_ahead;
  logic [3:0]   e3_age;
  logic [55:0]  e3_totals;
  logic [111:0] e3_front;
  logic [95:0]  e3_older;
  logic [47:0]  e3_oldest;

  logic [1:0]   e4_kind;
  logic [6:0]   e4_slot;
  logic [63:0]  e4_pane;
  logic         e4_pane_zero;
  logic         e4_pane_write;
  logic [2:0]   e4_pane_bank;
  logic [57:0]  e4_key_state;
  logic         e4_key_state_write;
  logic [55:0]  e4_totals;
  logic         e4_totals_write;
  logic [122:0] e4_record;
  logic         e4_record_valid;
  logic         e4_record_release;
  logic [72:0]  e4_spill;
  logic         e4_spill_valid;
  logic         e4_spill_release;

  logic [1:0]   e5_kind;
  logic [6:0]   e5_slot;
  logic [63:0]  e5_pane;
  logic         e5_pane_write;
  logic [2:0]   e5_pane_bank;
  logic [57:0]  e5_key_state;
  logic         e5_key_state_write;

  logic [1:0]   e6_kind;
  logic [6:0]   e6_slot;
  logic [63:0]  e6_pane;
  logic         e6_pane_write;
  logic [2:0]   e6_pane_bank;
  logic [57:0]  e6_key_state;
  logic         e6_key_state_write;

  logic [63:0]  pane_read_data [8];
  logic [7:0]   pane_read_enable;
  logic [63:0]  key_state_read_data;
  logic [63:0]  totals_read_data;
  logic [63:0]  front_read_data_0;
  logic [63:0]  front_read_data_1;
  logic [6:0]   totals_address;
  logic [6:0]   front_address;

  logic [63:0]  e4_pane_effective;
  logic [63:0]  primary_forwarded;
  logic [57:0]  key_state_forwarded;
  logic [2:0]   e3_write_bank;
  logic [2:0]   oldest_bank;
  logic [47:0]  oldest_pane;
  logic [95:0]  older_maxima;

  logic         e3_is_event;
  logic         e3_is_step;
  logic         e3_is_marker;
  logic         key_state_take_previous;
  logic [37:0]  key_tag;
  logic         tag_equal;
  logic         hit;
  logic         allocate;
  logic         miss;
  logic         pane_take_previous;
  logic         pane_take_zero;
  logic [63:0]  combined;
  logic         step_live;

  logic [31:0]  record_sum;
  logic [15:0]  record_count;
  logic [15:0]  record_maximum;
  logic [55:0]  totals_next;
  logic [57:0]  step_key_state;
  logic         rebuild;
  logic [3:0]   age_next;
  logic [3:0]   idle_next;
  logic         keep;

  logic         front_write;
  logic [6:0]   front_slot;
  logic [111:0] front_suffix;

  logic         record_released;
  logic         spill_released;

  // reset, registered once at the pin
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // chains are stitched in the layout flow
  assign scan_out = 4'd0;

  slice_command_buffer u_command_buffer (
    .clk         (clk),
    .reset       (reset),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_credit  (cmd_credit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .second_valid(second_valid),
    .second_data (second_data)
  );

  // issue
  assign event_in_flight = e0_kind == KIND_EVENT || e1_kind == KIND_EVENT || e2_kind == KIND_EVENT || e3_kind == KIND_EVENT;
  assign pipeline_busy = e0_kind != KIND_NONE || e1_kind != KIND_NONE || e2_kind != KIND_NONE || e3_kind != KIND_NONE || e4_kind != KIND_NONE || e5_kind != KIND_NONE || e6_kind != KIND_NONE;
  assign step_stages = {e6_kind == KIND_STEP, e5_kind == KIND_STEP, e4_kind == KIND_STEP, e3_kind == KIND_STEP, e2_kind == KIND_STEP, e1_kind == KIND_STEP, e0_kind == KIND_STEP};
  assign stage_slot[0] = e0_slot;
  assign stage_slot[1] = e1_slot;
  assign stage_slot[2] = e2_slot;
  assign stage_slot[3] = e3_slot;
  assign stage_slot[4] = e4_slot;
  assign stage_slot[5] = e5_slot;
  assign stage_slot[6] = e6_slot;

  slice_issue u_issue (
    .clk                    (clk),
    .reset                  (reset),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .second_valid           (second_valid),
    .pop                    (pop),
    .head_slot_valid        (head_slot_valid),
    .head_slot_applied      (head_slot_applied),
    .second_slot_valid      (second_slot_valid),
    .second_slot_applied    (second_slot_applied),
    .cursor_valid           (cursor_valid),
    .cursor_slot            (cursor_slot),
    .event_in_flight        (event_in_flight),
    .pipeline_busy          (pipeline_busy),
    .step_stages            (step_stages),
    .stage_slot             (stage_slot),
    .record_release_pipeline(e4_record_release),
    .record_release_output  (record_released),
    .spill_release_pipeline (e4_spill_release),
    .spill_release_output   (spill_released),
    .issue_kind             (issue_kind),
    .issue_slot             (issue_slot),
    .issue_tag              (issue_tag),
    .issue_value            (issue_value),
    .issue_bank             (issue_bank),
    .issue_sequence         (issue_sequence),
    .issue_step             (issue_step),
    .clear                  (clear),
    .window                 (window),
    .taken                  (taken),
    .swept                  (swept),
    .sweeping               (sweeping)
  );

  slice_sweep_cursor u_sweep_cursor (
    .clk         (clk),
    .reset       (reset),
    .stepable    (stepable),
    .sweeping    (sweeping),
    .issue_step  (issue_step),
    .issue_slot  (issue_slot),
    .cursor_valid(cursor_valid),
    .cursor_slot (cursor_slot)
  );

  slice_slot_state u_slot_state (
    .clk                (clk),
    .reset              (reset),
    .clear              (clear),
    .issue_step         (issue_step),
    .issue_slot         (issue_slot),
    .update_allocate    (e3_is_event && allocate),
    .update_hit         (e3_is_event && hit),
    .update_step        (step_live),
    .update_slot        (e3_slot),
    .update_applied     (taken),
    .update_keep        (keep),
    .update_age         (age_next),
    .update_idle        (idle_next),
    .head_slot          (head_data[8:2]),
    .head_valid         (head_slot_valid),
    .head_applied       (head_slot_applied),
    .second_slot        (second_data[8:2]),
    .second_valid       (second_slot_valid),
    .second_applied     (second_slot_applied),
    .e1_slot            (e1_slot),
    .e1_age             (e1_age),
    .e2_slot            (e2_slot),
    .e2_valid           (e2_valid),
    .e3_slot            (e3_slot),
    .e3_valid           (e3_valid_now),
    .e3_age             (e3_age_now),
    .e3_idle            (e3_idle),
    .e3_hit_open        (e3_hit_open),
    .swept              (swept),
    .stepable           (stepable)
  );

  // E0 to E3 operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      e0_kind <= KIND_NONE;
      e1_kind <= KIND_NONE;
      e2_kind <= KIND_NONE;
      e3_kind <= KIND_NONE;
    end else begin
      e0_kind <= issue_kind;
      e1_kind <= e0_kind;
      e2_kind <= e1_kind;
      e3_kind <= e2_kind;
    end
  end

  always_ff @(posedge clk) begin
    e0_slot <= issue_slot;
    e0_tag <= issue_tag;
    e0_value <= issue_value;
    e0_bank <= issue_bank;
    e0_sequence <= issue_sequence;
    e1_slot <= e0_slot;
    e1_tag <= e0_tag;
    e1_value <= e0_value;
    e1_bank <= e0_bank;
    e1_sequence <= e0_sequence;
    e2_slot <= e1_slot;
    e2_tag <= e1_tag;
    e2_value <= e1_value;
    e2_bank <= e1_bank;
    e2_sequence <= e1_sequence;
    e2_age <= e1_age;
    e3_slot <= e2_slot;
    e3_tag <= e2_tag;
    e3_value <= e2_value;
    e3_bank <= e2_bank;
    e3_sequence <= e2_sequence;
  end

  // E1 reads, the open pane's bank for an event and every bank for a step
  for (genvar bank = 0; bank < 8; bank++) begin : g_pane
    logic pane_write_enable;

    assign pane_read_enable[bank] = e1_kind == KIND_STEP || (e1_kind == KIND_EVENT && e1_bank == 3'(bank));
    assign pane_write_enable = e5_pane_write && e5_pane_bank == 3'(bank);

    sram_2p_128x64 u_pane_bank (
      .clk          (clk),
      .read_enable  (pane_read_enable[bank]),
      .read_address (e1_slot),
      .read_data    (pane_read_data[bank]),
      .write_enable (pane_write_enable),
      .write_address(e5_slot),
      .write_data   (e5_pane)
    );
  end

  sram_2p_128x64 u_key_state (
    .clk          (clk),
    .read_enable  (e1_kind == KIND_EVENT || e1_kind == KIND_STEP),
    .read_address (e1_slot),
    .read_data    (key_state_read_data),
    .write_enable (e5_key_state_write),
    .write_address(e5_slot),
    .write_data   ({6'd0, e5_key_state})
  );

  // a step reads the single-port macros in E1 and writes the totals in E4 and
  // the front stack in E6, and steps issue on one phase only, so no write meets a read
  assign totals_address = e4_totals_write ? e4_slot : e1_slot;

  sram_1p_128x64 u_window_totals (
    .clk         (clk),
    .check_enable(checks_on),
    .read_enable (e1_kind == KIND_STEP),
    .write_enable(e4_totals_write),
    .address     (totals_address),
    .write_data  ({8'd0, e4_totals}),
    .read_data   (totals_read_data)
  );

  assign front_address = front_write ? front_slot : e1_slot;

  sram_1p_128x64 u_front_stack_0 (
    .clk         (clk),
    .check_enable(checks_on),
    .read_enable (e1_kind == KIND_STEP),
    .write_enable(front_write),
    .address     (front_address),
    .write_data  (front_suffix[63:0]),
    .read_data   (front_read_data_0)
  );

  sram_1p_128x64 u_front_stack_1 (
    .clk         (clk),
    .check_enable(checks_on),
    .read_enable (e1_kind == KIND_STEP),
    .write_enable(front_write),
    .address     (front_address),
    .write_data  ({16'd0, front_suffix[111:64]}),
    .read_data   (front_read_data_1)
  );

  // E2 forwarding of writes two to four ahead
  assign e4_pane_effective = e4_pane_zero ? 64'd0 : e4_pane;
  assign e3_write_bank = e3_kind == KIND_STEP ? e3_bank + 3'd1 : e3_bank;

  slice_forward #(.WIDTH(64)) u_pane_forward (
    .read_slot  (e2_slot),
    .read_bank  (e2_bank),
    .memory_data(pane_read_data[e2_bank]),
    .e4_write   (e4_pane_write),
    .e4_slot    (e4_slot),
    .e4_bank    (e4_pane_bank),
    .e4_data    (e4_pane_effective),
    .e5_write   (e5_pane_write),
    .e5_slot    (e5_slot),
    .e5_bank    (e5_pane_bank),
    .e5_data    (e5_pane),
    .e6_write   (e6_pane_write),
    .e6_slot    (e6_slot),
    .e6_bank    (e6_pane_bank),
    .e6_data    (e6_pane),
    .data       (primary_forwarded)
  );

  slice_forward #(.WIDTH(58)) u_key_state_forward (
    .read_slot  (e2_slot),
    .read_bank  (3'd0),
    .memory_data(key_state_read_data[57:0]),
    .e4_write   (e4_key_state_write),
    .e4_slot    (e4_slot),
    .e4_bank    (3'd0),
    .e4_data    (e4_key_state),
    .e5_write   (e5_key_state_write),
    .e5_slot    (e5_slot),
    .e5_bank    (3'd0),
    .e5_data    (e5_key_state),
    .e6_write   (e6_key_state_write),
    .e6_slot    (e6_slot),
    .e6_bank    (3'd0),
    .e6_data    (e6_key_state),
    .data       (key_state_forwarded)
  );

  // panes older than the key and totals not yet written read as zero, and with
  // W = 1 the oldest pane is the closing pane
  assign oldest_bank = e2_bank + 3'd1 - window[2:0];

  always_comb begin
    if (e2_age + 4'd1 < window) begin
      oldest_pane = 48'd0;
    end else if (window == 4'd1) begin
      oldest_pane = primary_forwarded[47:0];
    end else begin
      oldest_pane = pane_read_data[oldest_bank][47:0];
    end
  end

  for (genvar distance = 1; distance < 7; distance++) begin : g_older
    logic [2:0] bank;

    assign bank = e2_bank - 3'(distance);
    assign older_maxima[(distance - 1) * 16 +: 16] = e2_age >= 4'(distance) ? pane_read_data[bank][63:48] : 16'd0;
  end

  // E3 valid bit, with the change made by the operation now in E3
  always_ff @(posedge clk) begin
    if (e3_slot == e2_slot && e3_is_event && allocate) begin
      e3_valid <= 1'b1;
    end else if (e3_slot == e2_slot && step_live) begin
      e3_valid <= keep;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_kind == KIND_EVENT && !e2_valid) begin
      e3_pane <= 64'd0;
    end else begin
      e3_pane <= primary_forwarded;
    end
    e3_event_ahead <= e3_kind == KIND_EVENT && e3_slot == e2_slot && e3_bank == e2_bank;
    e3_step_ahead <= e3_kind == KIND_STEP && e3_slot == e2_slot && e3_write_bank == e2_bank;
    e3_key_state <= key_state_forwarded;
    e3_key_state_ahead <= (e3_kind == KIND_EVENT || e3_kind == KIND_STEP) && e3_slot == e2_slot;
    if (e2_kind == KIND_STEP) begin
      e3_age <= e2_age;
      e3_totals <= e2_age == 4'd0 ? 56'd0 : totals_read_data[55:0];
      e3_front <= {front_read_data_1[47:0], front_read_data_0};
      e3_older <= older_maxima;
      e3_oldest <= oldest_pane;
    end
  end

  // E3 tag compare and pane combine
  assign e3_is_event = e3_kind == KIND_EVENT;
  assign e3_is_step = e3_kind == KIND_STEP;
  assign e3_is_marker = e3_kind == KIND_MARKER;

  assign key_state_take_previous = e3_key_state_ahead && e4_key_state_write;
  assign key_tag = key_state_take_previous ? e4_key_state[37:0] : e3_key_state[37:0];
  assign tag_equal = key_tag == e3_tag;
  assign hit = e3_valid && tag_equal;
  assign allocate = !e3_valid;
  assign miss = e3_valid && !tag_equal;

  assign pane_take_previous = e3_event_ahead && e4_pane_write;
  assign pane_take_zero = e3_step_ahead && e4_pane_write;

  slice_pane_combine u_pane_combine (
    .stored       (e3_pane),
    .previous     (e4_pane),
    .take_previous(pane_take_previous),
    .take_zero    (pane_take_zero),
    .value        (e3_value),
    .combined     (combined)
  );

  // E3 sweep step, dropped when a step ahead freed its slot
  assign step_live = e3_is_step && e3_valid;

  slice_step_datapath u_step_datapath (
    .window        (window),
    .age           (e3_age),
    .idle          (e3_idle),
    .hit_open      (e3_hit_open),
    .key_state     (e3_key_state),
    .totals        (e3_totals),
    .front         (e3_front),
    .closing       (e3_pane),
    .oldest        (e3_oldest),
    .record_sum    (record_sum),
    .record_count  (record_count),
    .record_maximum(record_maximum),
    .totals_next   (totals_next),
    .key_state_next(step_key_state),
    .rebuild       (rebuild),
    .age_next      (age_next),
    .idle_next     (idle_next),
    .keep          (keep)
  );

  slice_front_rebuild u_front_rebuild (
    .clk       (clk),
    .reset     (reset),
    .start     (step_live && rebuild),
    .start_slot(e3_slot),
    .maxima    ({e3_older, e3_pane[63:48]}),
    .write     (front_write),
    .write_slot(front_slot),
    .suffix    (front_suffix)
  );

  // E4 to E6 write data, records and spills
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_kind <= KIND_NONE;
      e4_pane_write <= 1'b0;
      e4_key_state_write <= 1'b0;
      e4_totals_write <= 1'b0;
      e4_record_valid <= 1'b0;
      e4_record_release <= 1'b0;
      e4_spill_valid <= 1'b0;
      e4_spill_release <= 1'b0;
      e5_kind <= KIND_NONE;
      e5_pane_write <= 1'b0;
      e5_key_state_write <= 1'b0;
      e6_kind <= KIND_NONE;
      e6_pane_write <= 1'b0;
      e6_key_state_write <= 1'b0;
    end else begin
      e4_kind <= e3_kind;
      e4_pane_write <= (e3_is_event && !miss) || step_live;
      e4_key_state_write <= (e3_is_event && allocate) || step_live;
      e4_totals_write <= step_live;
      e4_record_valid <= (step_live && keep) || e3_is_marker;
      e4_record_release <= e3_is_step && !(e3_valid && keep);
      e4_spill_valid <= e3_is_event && miss;
      e4_spill_release <= e3_is_event && !miss;
      e5_kind <= e4_kind;
      e5_pane_write <= e4_pane_write;
      e5_key_state_write <= e4_key_state_write;
      e6_kind <= e5_kind;
      e6_pane_write <= e5_pane_write;
      e6_key_state_write <= e5_key_state_write;
    end
  end

  always_ff @(posedge clk) begin
    e4_slot <= e3_slot;
    e4_pane <= combined;
    e4_pane_zero <= e3_is_step;
    e4_pane_bank <= e3_write_bank;
    e4_key_state <= e3_is_step ? step_key_state : {20'd0, e3_tag};
    e4_totals <= totals_next;
    if (e3_is_marker) begin
      e4_record <= {1'b1, 1'b0, e3_sequence, 109'd0};
    end else begin
      e4_record <= {1'b0, 1'b0, e3_sequence, record_maximum, record_count, record_sum, e3_key_state[37:0], e3_slot};
    end
    e4_spill <= {e3_sequence, e3_value, e3_tag, e3_slot};
    e5_slot <= e4_slot;
    e5_pane <= e4_pane_effective;
    e5_pane_bank <= e4_pane_bank;
    e5_key_state <= e4_key_state;
    e6_slot <= e5_slot;
    e6_pane <= e5_pane;
    e6_pane_bank <= e5_pane_bank;
    e6_key_state <= e5_key_state;
  end

  slice_record_buffer u_record_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (e4_record_valid),
    .write_data  (e4_record),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .released    (record_released)
  );

  slice_spill_queue u_spill_queue (
    .clk        (clk),
    .reset      (reset),
    .write      (e4_spill_valid),
    .write_data (e4_spill),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data (spill_data),
    .released   (spill_released)
  );

  // The checks wait for a reset of eight edges at the pin, and judge no random state before one,
  // such as that of a start before an enclosing design's reset has reached the pin.
  logic checks_armed;
  check_arm u_check_arm (
    .clk     (clk),
    .in_reset(!rst_n),
    .armed   (checks_armed)
  );
  // the pin term keeps the checks off at the first edges, before the reset register has taken the pin
  assign checks_on = checks_armed && rst_n && !reset;

  // a step never has a same-slot write one operation ahead, and the age read in E1 is still current in E3
  always @(posedge clk) begin
    if (checks_on && e3_is_step && (pane_take_previous || pane_take_zero || key_state_take_previous)) begin
      assert (1'b0);
    end
    if (checks_on && step_live && e3_age != e3_age_now) begin
      assert (1'b0);
    end
    if (checks_on && e3_kind != KIND_NONE && e3_valid != e3_valid_now) begin
      assert (1'b0);
    end
  end

endmodule
