`timescale 1ns/1ps

module swag_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int MINIMUM_RESET = 16;
  localparam int READY_AFTER_RESET = 9;
  // A close drains at two records a cycle, or at one key every other cycle in its busiest
  // slice if that is slower. The allowance covers the path from the watermark beat to the
  // first record, and each further close the wait for every slice's end marker.
  localparam int DRAIN_SLACK = 64;
  localparam int DRAIN_SLACK_PER_CLOSE = 16;
  localparam int QUIET_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;
  localparam int TOP_SOURCE = 8;

  // A slice counts as backlogged at the spill merge while at least SHARE_BACKLOG of its tag
  // misses have been taken at the ingest and not yet seen at the spill port. That is more than its
  // pipeline, its spill queue and the merge beyond it hold, so commands then wait in front of the
  // slice and its spill queue stays full. Shares are judged over at least SHARE_WINDOW records.
  localparam int SHARE_BACKLOG = 24;
  localparam int SHARE_WINDOW = 300;
  localparam int SHARE_TOLERANCE_PCT = 5;

  localparam logic [3:0] STIM_BEAT = 4'd0;
  localparam logic [3:0] STIM_IDLE = 4'd1;
  localparam logic [3:0] STIM_RESET = 4'd2;
  localparam logic [3:0] STIM_DRAIN = 4'd3;
  localparam logic [3:0] STIM_SHARE = 4'd4;
  localparam logic [3:0] STIM_REFUSAL = 4'd5;
  localparam logic [3:0] STIM_WATCH = 4'd6;
  localparam logic [3:0] STIM_DRAIN_FLOOR = 4'd7;
  localparam logic [3:0] STIM_DEADLINE = 4'd8;
  localparam logic [3:0] STIM_END = 4'd15;

  localparam logic [3:0] EXPECT_CLOSE = 4'd1;
  localparam logic [3:0] EXPECT_RECORD = 4'd2;
  localparam logic [3:0] EXPECT_RESET = 4'd3;
  localparam logic [3:0] EXPECT_EARLY = 4'd4;
  localparam logic [3:0] EXPECT_END = 4'd15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] ingest_tdata = '0;
  logic ingest_tvalid = 1'b0;
  wire ingest_tready;
  wire [255:0] emit_tdata;
  wire [31:0] emit_tkeep;
  wire emit_tlast;
  wire emit_tvalid;
  logic emit_tready = 1'b0;
  wire [127:0] spill_tdata;
  wire spill_tvalid;
  logic spill_tready = 1'b0;
  wire [7:0] scan_out;

  swag dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_ingest_tdata(ingest_tdata),
    .s_axis_ingest_tvalid(ingest_tvalid),
    .s_axis_ingest_tready(ingest_tready),
    .m_axis_emit_tdata(emit_tdata),
    .m_axis_emit_tkeep(emit_tkeep),
    .m_axis_emit_tlast(emit_tlast),
    .m_axis_emit_tvalid(emit_tvalid),
    .m_axis_emit_tready(emit_tready),
    .m_axis_spill_tdata(spill_tdata),
    .m_axis_spill_tvalid(spill_tvalid),
    .m_axis_spill_tready(spill_tready),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test = "workload";
  string cases = "tests/cases/engine/";
  real period_ns = 1.176;
  int seed = 1;
  int valid_pct = 100;
  int emit_ready_pct = 100;
  int spill_ready_pct = 100;
  int emit_stall = 0;
  int spill_stall = 0;
  longint max_cycles = 0;
  bit refusal_report = 1'b0;

  logic [543:0] stimulus [STIM_DEPTH];
  logic [167:0] expected_emit [EXPECT_DEPTH];
  logic [167:0] expected_spill [EXPECT_DEPTH];

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  function automatic logic [47:0] hash_key(input logic [47:0] key);
    logic [47:0] h;
    h = key ^ (key << 24);
    h = h ^ (h >> 15);
    h = h ^ (h << 17);
    h = h ^ (h >> 20);
    return h;
  endfunction

  // random patterns, the same sequence in every simulator
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  logic [63:0] valid_random;
  logic [63:0] emit_random;
  logic [63:0] spill_random;

  // a value below range from the upper half of the state
  function automatic int draw(input logic [63:0] state, input int range);
    return int'(state[63:32] % 32'(range));
  endfunction

  // expectations of the current reset segment
  int emit_line = 0;
  int spill_line = 0;
  int close_beat [$];
  int close_total [$];
  int close_seen [$];
  int close_drain [$];
  logic [11:0] close_sequence [$];
  logic [7:0] close_slices [$];
  longint close_start [$];
  int close_limit [$];
  int expected_count [logic [159:0]];
  int early_beat [logic [159:0]];
  // spills in order for each slice (sources 0 to 7) and for the top's late and early events
  logic [159:0] spill_store [int];
  int spill_head [TOP_SOURCE + 1];
  int spill_tail [TOP_SOURCE + 1];
  int spills_left = 0;
  int frame = 0;
  int spill_due [TOP_SOURCE + 1];
  int spill_seen [TOP_SOURCE + 1];

  // spill share of the slices in the mask, counted while every one of them is backlogged
  logic [7:0] share_mask = '0;
  int share_count [8];

  // longest run of refused cycles from a refusal line on, and the bound that the line gives
  bit refusal_watch = 1'b0;
  longint refusal_bound = 0;
  longint refusal_start = 0;
  longint refused_run = 0;
  longint refused_total = 0;
  longint longest_run = 0;
  longint longest_run_end = 0;

  // far closes that a slice must send from a full command queue with one port credit left
  int far_close_due [8];
  int far_close_seen [8];

  // least drain allowance of each later close, for traffic that leaves a slice backlogged at its close
  int drain_floor = 0;

  // deadlines in cycles: the tlast beat of each later close from its watermark beat, and the last
  // spill of a group from the group's first beat taken
  int close_deadline = 0;
  int spill_limit = 0;
  longint spill_group_beat = -1;
  longint spill_group_start = 0;
  longint spill_group_last = -1;
  int spill_group_count = 0;
  logic [7:0] spill_group_slices = '0;

  // progress
  longint accepted_beats = 0;
  longint accepted_events = 0;
  longint offered_cycles = 0;
  int quiet = 0;
  bit in_reset = 1'b1;
  bit reset_seen = 1'b0;
  bit rst_q1 = 1'b1;
  bit rst_q2 = 1'b1;
  int since_release = -1;
  longint early_records = 0;

  // figures
  bit batch_active = 1'b0;
  int batch_last_close = 0;
  int batch_closes = 0;
  int batch_records = 0;
  int batch_bound = 0;
  longint batch_start = 0;
  longint batch_events = 0;
  longint batch_offered = 0;
  longint sweep_events = 0;
  longint sweep_offered = 0;
  int batches = 0;
  longint first_drain = -1;

  // The figure's window opens with the first beat offered after the configuration beat and closes
  // with the last beat taken.
  bit sustained = 1'b0;
  bit window_armed = 1'b0;
  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_refused = 0;
  longint window_beats = 0;
  longint window_events = 0;
  longint window_watermarks = 0;

  // refused cycles, each after the last close whose watermark was taken
  int closes_taken = 0;
  longint first_offer = -1;
  longint close_taken_cycle [$];
  longint close_taken_beat [$];
  int refusal_interval [$];
  longint refusal_offset [$];

  // stall checks
  bit emit_held = 1'b0;
  logic [255:0] emit_held_data;
  logic [31:0] emit_held_keep;
  logic emit_held_last;
  bit spill_held = 1'b0;
  logic [127:0] spill_held_data;

  function automatic bit holds_config(input logic [511:0] beat);
    for (int slot = 0; slot < 4; slot++)
      if (beat[128 * slot +: 2] == 2'd3)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [3:0] operation(input logic [167:0] line);
    return line[167:164];
  endfunction

  function automatic int outstanding_records();
    int total = 0;
    for (int index = frame; index < close_total.size(); index++)
      if (close_beat[index] < accepted_beats)
        total += close_total[index] - close_seen[index];
    return total;
  endfunction

  task automatic load_segment();
    logic [167:0] line;
    int current;
    int place;
    int per_slice [8];
    close_beat.delete();
    close_total.delete();
    close_seen.delete();
    close_drain.delete();
    close_sequence.delete();
    close_slices.delete();
    close_start.delete();
    close_limit.delete();
    expected_count.delete();
    early_beat.delete();
    spill_store.delete();
    for (int source = 0; source <= TOP_SOURCE; source++) begin
      spill_head[source] = 0;
      spill_tail[source] = 0;
      spill_due[source] = 0;
      spill_seen[source] = 0;
    end
    frame = 0;
    spills_left = 0;
    batch_active = 1'b0;
    current = -1;

    forever begin
      if (emit_line >= EXPECT_DEPTH) begin
        fail("expected emit file has no end line");
        break;
      end
      line = expected_emit[emit_line];
      emit_line++;
      if (operation(line) == EXPECT_CLOSE) begin
        current++;
        close_beat.push_back(int'(line[159:128]));
        close_total.push_back(int'(line[47:16]));
        close_seen.push_back(0);
        close_drain.push_back((int'(line[47:16]) + 1) / 2);
        close_sequence.push_back(line[11:0]);
        close_slices.push_back('0);
        close_start.push_back(-1);
        close_limit.push_back(0);
        for (int index = 0; index < 8; index++)
          per_slice[index] = 0;
      end else if (operation(line) == EXPECT_RECORD || operation(line) == EXPECT_EARLY) begin
        if (current < 0)
          fail("expected emit file has a record before its close");
        else begin
          place = int'(hash_key(line[47:0]) >> 45);
          per_slice[place]++;
          close_slices[current] = close_slices[current] | (8'd1 << place);
          if (2 * per_slice[place] > close_drain[current])
            close_drain[current] = 2 * per_slice[place];
          if (expected_count.exists({current[31:0], line[127:0]}))
            expected_count[{current[31:0], line[127:0]}] += 1;
          else
            expected_count[{current[31:0], line[127:0]}] = 1;
          if (operation(line) == EXPECT_EARLY)
            early_beat[{current[31:0], line[127:0]}] = int'(line[159:128]);
        end
      end else if (operation(line) == EXPECT_RESET || operation(line) == EXPECT_END) begin
        break;
      end else begin
        fail($sformatf("expected emit file line %0d cannot be read", emit_line - 1));
        break;
      end
    end

    forever begin
      if (spill_line >= EXPECT_DEPTH) begin
        fail("expected spill file has no end line");
        break;
      end
      line = expected_spill[spill_line];
      spill_line++;
      if (operation(line) == EXPECT_RECORD) begin
        current = spill_source(line[127:0]);
        spill_store[spill_index(current, spill_tail[current])] = line[159:0];
        spill_tail[current]++;
        spills_left++;
      end else if (operation(line) == EXPECT_RESET || operation(line) == EXPECT_END) begin
        break;
      end else begin
        fail($sformatf("expected spill file line %0d cannot be read", spill_line - 1));
        break;
      end
    end
  endtask

  function automatic int spill_index(input int source, input int position);
    return (source << 24) + position;
  endfunction

  function automatic int spill_source(input logic [127:0] record);
    logic [47:0] h;
    if (record[109:108] != 2'd1)
      return TOP_SOURCE;
    h = hash_key(record[47:0]);
    return int'(h[47:45]);
  endfunction

  // spills of a source whose event has been taken and which have not yet been seen
  // A read of a missing key adds it, with a random value under random initialisation, and the
  // simulator may evaluate both sides of a logical operator, so every read below follows its own
  // existence test in an if of its own.
  function automatic int spill_backlog(input int source);
    while (spill_due[source] < spill_tail[source]) begin
      if (spill_store.exists(spill_index(source, spill_due[source])))
        if (int'(spill_store[spill_index(source, spill_due[source])][159:128]) >= accepted_beats)
          break;
      spill_due[source]++;
    end
    return spill_due[source] - spill_seen[source];
  endfunction

  function automatic bit share_backlogged();
    if (share_mask == '0)
      return 1'b0;
    for (int source = 0; source < 8; source++)
      if (share_mask[source] && spill_backlog(source) < SHARE_BACKLOG)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_share();
    int total = 0;
    int members = 0;
    int deviation;
    string counts = "";
    for (int source = 0; source < 8; source++)
      if (share_mask[source]) begin
        total += share_count[source];
        members++;
        counts = {counts, $sformatf(" slice %0d %0d", source, share_count[source])};
      end
    $display("spill share while slices %b were backlogged:%s, %0d records", share_mask, counts, total);
    if (total < SHARE_WINDOW)
      fail($sformatf("only %0d spill records while every slice of %b was backlogged, fewer than %0d", total,
                     share_mask, SHARE_WINDOW));
    for (int source = 0; source < 8; source++) begin
      deviation = members * share_count[source] - total;
      if (deviation < 0)
        deviation = -deviation;
      if (share_mask[source] && 100 * deviation > SHARE_TOLERANCE_PCT * total)
        fail($sformatf("slice %0d got %0d of %0d spill records while backlogged, not within %0d%% of an equal share",
                       source, share_count[source], total, SHARE_TOLERANCE_PCT));
    end
  endtask

  // every output expected so far, given the beats taken, has been seen
  function automatic bit caught_up();
    for (int index = frame; index < close_beat.size(); index++)
      if (close_beat[index] < accepted_beats)
        return 1'b0;
    for (int source = 0; source <= TOP_SOURCE; source++)
      for (int position = spill_head[source]; position < spill_tail[source]; position++)
        if (spill_store.exists(spill_index(source, position)))
          if (int'(spill_store[spill_index(source, position)][159:128]) < accepted_beats)
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit segment_done();
    return frame == close_beat.size() && spills_left == 0;
  endfunction

  // emit records

  task automatic take_record(input logic [127:0] record);
    logic [159:0] slot;
    bit matched;
    if (frame >= close_beat.size()) begin
      fail($sformatf("record %h after the last expected close", record));
      return;
    end
    if (close_beat[frame] >= accepted_beats) begin
      fail($sformatf("record %h before the watermark of its close was taken", record));
      return;
    end
    slot = {frame[31:0], record};
    if (expected_count.exists(slot))
      if (expected_count[slot] > 0) begin
        expected_count[slot] -= 1;
        close_seen[frame]++;
        return;
      end

    // a lagging key's record of a later close
    matched = 1'b0;
    for (int later = frame + 1; later < close_beat.size() && !matched; later++) begin
      if (close_beat[later] >= accepted_beats)
        break;
      slot = {later[31:0], record};
      if (expected_count.exists(slot) && early_beat.exists(slot))
        if (expected_count[slot] > 0 && early_beat[slot] < accepted_beats) begin
          expected_count[slot] -= 1;
          close_seen[later]++;
          early_records++;
          matched = 1'b1;
        end
    end
    if (!matched)
      fail($sformatf("unexpected record %h in the frame of close %0d (sequence %0d, %0d of %0d records seen)",
                     record, frame, close_sequence[frame], close_seen[frame], close_total[frame]));
  endtask

  task automatic take_tlast();
    if (frame >= close_beat.size()) begin
      fail("tlast beat with no close expected");
      return;
    end
    if (close_beat[frame] >= accepted_beats) begin
      fail("tlast beat before the watermark of its close was taken");
      return;
    end
    if (close_seen[frame] != close_total[frame]) begin
      fail($sformatf("tlast of close %0d (sequence %0d) after %0d of its %0d records",
                     frame, close_sequence[frame], close_seen[frame], close_total[frame]));
    end
    if (close_limit[frame] > 0) begin
      $display("close %0d (sequence %0d, slices %b): tlast %0d cycles after its watermark beat, deadline %0d", frame,
               close_sequence[frame], close_slices[frame], cycle - close_start[frame], close_limit[frame]);
      if (cycle - close_start[frame] > close_limit[frame])
        fail($sformatf("tlast of close %0d (sequence %0d, slices %b) %0d cycles late", frame, close_sequence[frame],
                       close_slices[frame], cycle - close_start[frame] - close_limit[frame]));
    end
    frame++;
    if (batch_active && frame > batch_last_close)
      finish_batch();
  endtask

  task automatic take_emit_beat();
    if ($isunknown(emit_tdata[127:0]) && emit_tkeep[0] === 1'b1
        || $isunknown(emit_tdata[255:128]) && emit_tkeep[16] === 1'b1)
      fail("unknown record on the emit port");
    if (emit_tkeep == 32'hFFFF_FFFF) begin
      take_record(emit_tdata[127:0]);
      take_record(emit_tdata[255:128]);
    end else if (emit_tkeep == 32'h0000_FFFF) begin
      take_record(emit_tdata[127:0]);
    end else if (emit_tkeep == 32'd0) begin
      if (!emit_tlast)
        fail("emit beat with no record and no tlast");
    end else begin
      fail($sformatf("emit tkeep %h is not a legal form", emit_tkeep));
    end
    if (emit_tlast)
      take_tlast();
  endtask

  // spill records

  task automatic take_spill();
    int source;
    int index;
    logic [159:0] entry;
    if ($isunknown(spill_tdata)) begin
      fail("unknown spill record");
      return;
    end
    source = spill_source(spill_tdata);
    index = -1;
    for (int position = spill_head[source]; position < spill_tail[source]; position++) begin
      if (spill_store.exists(spill_index(source, position))) begin
        entry = spill_store[spill_index(source, position)];
        if (entry[127:0] == spill_tdata) begin
          index = position;
          break;
        end
        // a slice sends its spills in event order
        if (source != TOP_SOURCE)
          break;
      end
    end
    if (index < 0) begin
      if (source == TOP_SOURCE)
        fail($sformatf("unexpected late or early spill %h", spill_tdata));
      else if (spill_head[source] < spill_tail[source])
        fail($sformatf("spill %h from slice %0d where %h was next", spill_tdata, source,
                       spill_store[spill_index(source, spill_head[source])][127:0]));
      else
        fail($sformatf("unexpected spill %h from slice %0d", spill_tdata, source));
      return;
    end
    if (int'(entry[159:128]) >= accepted_beats)
      fail($sformatf("spill %h before its event was taken", spill_tdata));
    if (spill_group_beat >= 0 && int'(entry[159:128]) >= spill_group_beat) begin
      spill_group_last = cycle - spill_group_start;
      spill_group_count++;
      if (source < 8)
        spill_group_slices[source] = 1'b1;
    end
    spill_store.delete(spill_index(source, index));
    spills_left--;
    spill_seen[source]++;
    while (spill_head[source] < spill_tail[source] && !spill_store.exists(spill_index(source, spill_head[source])))
      spill_head[source]++;
  endtask

  task automatic finish_spill_group();
    if (spill_group_beat < 0)
      return;
    $display("spill group from beat %0d (slices %b): %0d records, the last %0d cycles after the first beat, deadline %0d",
             spill_group_beat, spill_group_slices, spill_group_count, spill_group_last, spill_limit);
    if (spill_group_last > spill_limit)
      fail($sformatf("last spill of the group from beat %0d (slices %b) %0d cycles late", spill_group_beat,
                     spill_group_slices, spill_group_last - spill_limit));
    spill_group_beat = -1;
  endtask

  // sweep intake and drain

  task automatic start_batch(input int last_close);
    int first;
    if (batch_active)
      first = batch_last_close + 1;
    else begin
      first = frame;
      batch_active = 1'b1;
      batch_start = cycle;
      batch_events = 0;
      batch_offered = 0;
      batch_closes = 0;
      batch_records = 0;
      batch_bound = DRAIN_SLACK;
    end
    for (int index = first; index <= last_close; index++) begin
      batch_closes++;
      batch_records += close_total[index] - close_seen[index];
      batch_bound += (close_drain[index] > drain_floor ? close_drain[index] : drain_floor) + DRAIN_SLACK_PER_CLOSE;
    end
    batch_last_close = last_close;
  endtask

  task automatic finish_batch();
    longint drain;
    batch_active = 1'b0;
    drain = cycle - batch_start;
    batches++;
    sweep_events += batch_events;
    sweep_offered += batch_offered;
    if (first_drain < 0)
      first_drain = drain;
    $display("sweep %0d: %0d closes, %0d records drained in %0d cycles, %0d events taken in %0d offered cycles",
             batches, batch_closes, batch_records, drain, batch_events, batch_offered);
    if (drain < batch_records / 2)
      fail($sformatf("%0d records drained in %0d cycles, faster than two a cycle", batch_records, drain));
    if (emit_ready_pct == 100 && emit_stall == 0 && spill_ready_pct == 100 && spill_stall == 0
        && drain > batch_bound)
      fail($sformatf("%0d records drained in %0d cycles, over the bound of %0d", batch_records, drain,
                     batch_bound));
  endtask

  // refused cycles by close, as cycles after the watermark beat of the close before them

  task automatic report_refusals();
    int count;
    string offsets;
    if (sustained)
      $display("refused cycles: %0d of the window's %0d", window_refused, window_cycles);
    else
      $display("refused cycles: %0d of %0d offered, %0d events in %0d offered cycles (%0.4f a cycle)",
               refusal_interval.size(), offered_cycles, accepted_events, offered_cycles,
               real'(accepted_events) / real'(offered_cycles));
    for (int interval = 0; interval <= closes_taken; interval++) begin
      count = 0;
      offsets = "";
      foreach (refusal_interval[index])
        if (refusal_interval[index] == interval) begin
          count++;
          if (count <= 12)
            offsets = {offsets, $sformatf(" %0d", refusal_offset[index])};
        end
      if (count > 12)
        offsets = {offsets, " ..."};
      if (interval == 0)
        $display("before the first close: %0d refused, at cycles after the %s:%s", count,
                 sustained ? "window opened" : "first offer", offsets);
      else
        $display("after close %0d (watermark beat %0d, cycle %0d): %0d refused, at cycles after it:%s", interval,
                 close_taken_beat[interval - 1], close_taken_cycle[interval - 1], count, offsets);
    end
  endtask

  // Internal registers of the RTL, read by the directed runs alone, which build the bench with
  // RTL_PROBES. A netlist has none of these names.
`ifdef RTL_PROBES
  localparam int QUEUE_DEPTH = 32;
  localparam int PORT_CREDITS = 16;

  int pane_credits [8];
  int queue_fill [8];
  int port_credits [8];
  int queue_peak [8];

  for (genvar slice = 0; slice < 8; slice++) begin : g_probe
    bit clear_due = 1'b0;
    logic [62:0] command;
    int close_panes;
    int close_fill;
    int close_credits;
    longint close_cycle;
    int writes_behind;

    // A far watermark's close leaves its clear in the port, which must be the next command
    // sent to the slice, however many writes take the freed entry first.
    always @(posedge clk) begin
      pane_credits[slice] = int'(dut.u_pane.credit[slice]);
      queue_fill[slice] = int'(dut.u_crossbar.g_queue[slice].u_queue.count);
      port_credits[slice] = int'(dut.u_crossbar.g_queue[slice].u_port.credits);
      if (queue_fill[slice] > queue_peak[slice])
        queue_peak[slice] = queue_fill[slice];
      command = dut.u_crossbar.g_queue[slice].u_port.command;

      if (!dut.strip_rst_n[slice])
        clear_due = 1'b0;
      else begin
        if (clear_due && dut.u_crossbar.g_queue[slice].u_queue.write != 4'd0)
          writes_behind++;
        if (clear_due && dut.u_crossbar.g_queue[slice].u_port.send) begin
          $display("far close to slice %0d at cycle %0d: queue %0d of %0d, %0d port credit(s), clear sent %0d cycles later after %0d writes to the queue",
                   slice, close_cycle, close_fill, QUEUE_DEPTH, close_credits, cycle - close_cycle, writes_behind);
          if (command[1:0] != 2'd3 || int'(command[5:2]) != close_panes)
            fail($sformatf("slice %0d got command %h after a far close of %0d panes, not its clear", slice, command,
                           close_panes));
          else if (close_fill == QUEUE_DEPTH && close_credits == 1 && writes_behind > 0)
            far_close_seen[slice]++;
          clear_due = 1'b0;
        end
        if (dut.u_crossbar.g_queue[slice].u_queue.head_pop && command[1:0] == 2'd2
            && dut.u_crossbar.g_queue[slice].u_queue.head_data[22]) begin
          clear_due = 1'b1;
          close_panes = int'(command[5:2]);
          close_fill = queue_fill[slice];
          close_credits = port_credits[slice];
          close_cycle = cycle;
          writes_behind = 0;
        end
      end
    end
  end
`endif

  // every credit back and every queue empty once the engine is idle, and the watched far closes seen
  task automatic check_probes();
`ifdef RTL_PROBES
    $display("command queue peaks: %0d %0d %0d %0d %0d %0d %0d %0d of %0d", queue_peak[0], queue_peak[1], queue_peak[2],
             queue_peak[3], queue_peak[4], queue_peak[5], queue_peak[6], queue_peak[7], QUEUE_DEPTH);
    for (int slice = 0; slice < 8; slice++) begin
      if (pane_credits[slice] != QUEUE_DEPTH || queue_fill[slice] != 0 || port_credits[slice] != PORT_CREDITS)
        fail($sformatf("slice %0d idle with %0d queue credits, %0d queued and %0d port credits", slice,
                       pane_credits[slice], queue_fill[slice], port_credits[slice]));
      if (far_close_seen[slice] < far_close_due[slice])
        fail($sformatf("slice %0d sent %0d of %0d far closes from a full queue with one credit left", slice,
                       far_close_seen[slice], far_close_due[slice]));
    end
`else
    for (int slice = 0; slice < 8; slice++)
      if (far_close_due[slice] > 0)
        fail("the far close checks need the bench built with RTL_PROBES");
`endif
  endtask

  // monitor

  always @(posedge clk) begin
    logic [511:0] beat;
    int last_close;
    int source;
    bit backlogged;

    cycle++;

    // ports are idle in reset and in the cycle after it
    if (reset_seen && (!rst_q1 || !rst_q2)) begin
      if (ingest_tready !== 1'b0)
        fail("ingest tready not low in reset");
      if (emit_tvalid !== 1'b0)
        fail("emit tvalid not low in reset");
      if (spill_tvalid !== 1'b0)
        fail("spill tvalid not low in reset");
    end
    if (rst_n && !rst_q1)
      since_release = 0;
    else if (since_release >= 0) begin
      since_release++;
      if (ingest_tready === 1'b1 && rst_q2)
        since_release = -1;
      else if (since_release > READY_AFTER_RESET) begin
        fail("ingest tready did not rise within eight cycles of the reset's end");
        since_release = -1;
      end
    end
    if (reset_seen) begin
      if ($isunknown({ingest_tready, emit_tvalid, spill_tvalid}))
        fail("unknown handshake output");
      if (emit_tvalid === 1'b1 && $isunknown({emit_tkeep, emit_tlast}))
        fail("unknown emit tkeep or tlast");
    end
    rst_q2 = rst_q1;
    rst_q1 = rst_n;
    if (!rst_n)
      reset_seen = 1'b1;

    // valid and data hold until taken
    if (emit_held) begin
      if (emit_tvalid !== 1'b1)
        fail("emit tvalid fell before the beat was taken");
      else if (emit_tdata !== emit_held_data || emit_tkeep !== emit_held_keep || emit_tlast !== emit_held_last)
        fail("emit beat changed before it was taken");
    end
    if (spill_held) begin
      if (spill_tvalid !== 1'b1)
        fail("spill tvalid fell before the record was taken");
      else if (spill_tdata !== spill_held_data)
        fail("spill record changed before it was taken");
    end
    emit_held = rst_n && emit_tvalid === 1'b1 && !emit_tready;
    emit_held_data = emit_tdata;
    emit_held_keep = emit_tkeep;
    emit_held_last = emit_tlast;
    spill_held = rst_n && spill_tvalid === 1'b1 && !spill_tready;
    spill_held_data = spill_tdata;

    quiet++;

    backlogged = share_backlogged();

    // transfers of this edge
    if (ingest_tvalid) begin
      offered_cycles++;
      if (batch_active)
        batch_offered++;
      if (sustained && window_armed && !window_open && !holds_config(ingest_tdata)) begin
        window_open = 1'b1;
        first_offer = cycle;
      end
      if (first_offer < 0 && !sustained)
        first_offer = cycle;
      if (window_open)
        window_cycles++;
      if (refusal_watch && ingest_tready !== 1'b1) begin
        refused_run++;
        refused_total++;
        if (refused_run > longest_run) begin
          longest_run = refused_run;
          longest_run_end = cycle;
        end
      end else if (refusal_watch)
        refused_run = 0;
      if (ingest_tready !== 1'b1 && (window_open || !sustained)) begin
        if (window_open)
          window_refused++;
        refusal_interval.push_back(closes_taken);
        refusal_offset.push_back(closes_taken == 0 ? cycle - first_offer
                                                   : cycle - close_taken_cycle[closes_taken - 1]);
      end
    end
    if (ingest_tvalid && ingest_tready === 1'b1) begin
      beat = ingest_tdata;
      for (int slot = 0; slot < 4; slot++)
        if (beat[128 * slot +: 2] == 2'd1) begin
          accepted_events++;
          if (batch_active)
            batch_events++;
          if (window_open)
            window_events++;
        end else if (beat[128 * slot +: 2] == 2'd2 && window_open)
          window_watermarks++;
      if (window_open)
        window_beats++;
      else if (holds_config(beat))
        window_armed = 1'b1;
      if (spill_limit > 0 && spill_group_beat < 0) begin
        spill_group_beat = accepted_beats;
        spill_group_start = cycle;
        spill_group_last = -1;
        spill_group_count = 0;
        spill_group_slices = '0;
      end
      last_close = -1;
      for (int index = frame; index < close_beat.size(); index++)
        if (close_beat[index] == accepted_beats) begin
          last_close = index;
          close_start[index] = cycle;
          close_limit[index] = close_deadline;
          closes_taken++;
          close_taken_cycle.push_back(cycle);
          close_taken_beat.push_back(accepted_beats);
        end
      accepted_beats++;
      quiet = 0;
      if (last_close >= 0)
        start_batch(last_close);
    end
    if (emit_tvalid === 1'b1 && emit_tready) begin
      take_emit_beat();
      quiet = 0;
    end
    if (spill_tvalid === 1'b1 && spill_tready) begin
      source = spill_source(spill_tdata);
      if (backlogged && !$isunknown(spill_tdata) && source < 8 && share_mask[source])
        share_count[source]++;
      take_spill();
      quiet = 0;
    end

    // a reset discards what was not transferred, and its segment ends
    if (!rst_n && !in_reset) begin
      if (batch_active)
        $display("sweep cut short by reset");
      load_segment();
    end
    in_reset = !rst_n;

    if (in_reset || (segment_done() && !ingest_tvalid))
      quiet = 0;
    if (quiet > QUIET_LIMIT + emit_stall + spill_stall) begin
      fail($sformatf("no transfer for %0d cycles, %0d records of %0d closes and %0d spills outstanding",
                     quiet, outstanding_records(), close_beat.size() - frame, spills_left));
      quiet = 0;
    end
    if (max_cycles > 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end
  end

  // ready patterns of the two output ports; every input of the design changes on the falling edge

  int emit_low = 0;
  int spill_low = 0;

  always @(negedge clk) begin
    emit_random = next_random(emit_random);
    if (emit_stall > 0 && emit_low == 0 && draw(emit_random, 2 * emit_stall) == 0)
      emit_low = emit_stall;
    emit_random = next_random(emit_random);
    if (emit_low > 0) begin
      emit_low--;
      emit_tready = 1'b0;
    end else
      emit_tready = draw(emit_random, 100) < emit_ready_pct;

    spill_random = next_random(spill_random);
    if (spill_stall > 0 && spill_low == 0 && draw(spill_random, 2 * spill_stall) == 0)
      spill_low = spill_stall;
    spill_random = next_random(spill_random);
    if (spill_low > 0) begin
      spill_low--;
      spill_tready = 1'b0;
    end else
      spill_tready = draw(spill_random, 100) < spill_ready_pct;
  end

  // ingest driver

  task automatic send_beat(input logic [511:0] data);
    forever begin
      valid_random = next_random(valid_random);
      if (draw(valid_random, 100) < valid_pct)
        break;
      ingest_tvalid = 1'b0;
      @(negedge clk);
    end
    ingest_tvalid = 1'b1;
    ingest_tdata = data;
    while (ingest_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ingest_tvalid = 1'b0;
  endtask

  task automatic apply_reset(input int length);
    ingest_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    longint beats;
    int lines;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("emit_ready_pct=%d", emit_ready_pct));
    void'($value$plusargs("spill_ready_pct=%d", spill_ready_pct));
    void'($value$plusargs("emit_stall=%d", emit_stall));
    void'($value$plusargs("spill_stall=%d", spill_stall));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases));
    refusal_report = $test$plusargs("refusal_report");
    sustained = test.len() >= 8 && test.substr(0, 7) == "workload";
    valid_random = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    emit_random = 64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) << 8);
    spill_random = 64'h1656_67B1_9E37_79F9 ^ (longint'(seed) << 16);

    for (int index = 0; index < STIM_DEPTH; index++)
      stimulus[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expected_emit[index] = '0;
      expected_spill[index] = '0;
    end
    $readmemh({cases, test, "_stimulus.hex"}, stimulus);
    $readmemh({cases, test, "_records.hex"}, expected_emit);
    $readmemh({cases, test, "_spills.hex"}, expected_spill);

    // the files must end with their end lines
    beats = 0;
    lines = -1;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      if (stimulus[index][543:540] == STIM_END) begin
        lines = index;
        break;
      end
      if (stimulus[index][543:540] == STIM_BEAT)
        beats += stimulus[index][539:512];
    end
    if (lines < 0) begin
      $display("BENCH FAIL: stimulus of test %s missing or without its end line", test);
      $finish;
    end
    max_cycles = 40 * beats + 100000;
    load_segment();
    if (errors > 0) begin
      $display("BENCH FAIL: expected records of test %s cannot be read", test);
      $finish;
    end
    $display("test %s: %0d stimulus lines, %0d beats, seed %0d, period %0.3f ns", test, lines, beats, seed,
             period_ns);
  end

  initial begin
    #0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    logic [543:0] line;

    apply_reset(MINIMUM_RESET);

    for (int index = 0; index < STIM_DEPTH; index++) begin
      line = stimulus[index];
      case (line[543:540])
        STIM_BEAT: begin
          for (int count = 0; count < int'(line[539:512]); count++)
            send_beat(line[511:0]);
        end
        STIM_IDLE: begin
          repeat (int'(line[539:512]))
            @(negedge clk);
        end
        STIM_RESET: begin
          repeat (int'(line[31:0]))
            @(negedge clk);
          apply_reset(int'(line[63:32]));
        end
        STIM_DRAIN: begin
          do
            @(negedge clk);
          while (!caught_up());
          repeat (int'(line[539:512]))
            @(negedge clk);
        end
        STIM_SHARE: begin
          share_mask = line[7:0];
          for (int slice = 0; slice < 8; slice++)
            share_count[slice] = 0;
        end
        STIM_REFUSAL: begin
          refusal_watch = 1'b1;
          refusal_bound = longint'(line[539:512]);
          refusal_start = cycle;
        end
        STIM_WATCH: far_close_due[line[2:0]] += int'(line[539:512]);
        STIM_DRAIN_FLOOR: drain_floor = int'(line[539:512]);
        STIM_DEADLINE: begin
          if (line[0]) begin
            finish_spill_group();
            spill_limit = int'(line[539:512]);
          end else
            close_deadline = int'(line[539:512]);
        end
        STIM_END: break;
        default: fail($sformatf("stimulus line %0d cannot be read", index));
      endcase
    end

    do
      @(negedge clk);
    while (!segment_done());
    repeat (400)
      @(negedge clk);

    // A watermark slot counts as an event, since it takes an ingest slot as an event does, so the
    // figure is 4 exactly when no cycle of the window was refused.
    if (sustained) begin
      if (window_cycles == 0)
        fail("the workload's window never opened");
      else begin
        $display("FIGURE events_per_cycle %0.4f", real'(window_events + window_watermarks) / real'(window_cycles));
        $display("window: %0d beats, %0d events and %0d watermarks taken in %0d cycles, %0d refused", window_beats,
                 window_events, window_watermarks, window_cycles, window_refused);
        if (window_refused > 0)
          fail($sformatf("%0d cycles of the window refused, so the workload took fewer than four events per cycle",
                         window_refused));
      end
    end
    if (refusal_report || sustained)
      report_refusals();
    if (share_mask != '0)
      report_share();
    if (refusal_watch) begin
      $display("refused cycles from cycle %0d: %0d, the longest run %0d cycles to cycle %0d, bound %0d", refusal_start,
               refused_total, longest_run, longest_run_end, refusal_bound);
      if (longest_run > refusal_bound)
        fail($sformatf("ingest refused %0d cycles in a row, over the bound of %0d", longest_run, refusal_bound));
    end
    finish_spill_group();
    check_probes();
    if (first_drain >= 0 && test == "stress")
      $display("FIGURE sweep_drain_cycles %0d", first_drain);
    if (sweep_offered > 0)
      $display("FIGURE sweep_intake_events_per_cycle %0.2f", real'(sweep_events) / real'(sweep_offered));
    $display("%0d beats and %0d events taken in %0d offered cycles, %0d records early, %0d cycles",
             accepted_beats, accepted_events, offered_cycles, early_records, cycle);
    if (errors == 0 && segment_done())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
