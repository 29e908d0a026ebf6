#include <algorithm>
#include <cstdint>
#include <cstring>
#include <deque>
#include <vector>

namespace {

// slot kinds as the front end writes them
enum SlotKind : int32_t {
  KIND_EMPTY = 0,
  KIND_EVENT = 1,
  KIND_CLOSE = 2,
  KIND_CLEAR = 3,
  KIND_CONTROL = 4,
  KIND_SPILLED = 5,
};

enum CommandKind : int32_t { COMMAND_EVENT = 1, COMMAND_CLOSE = 2, COMMAND_CLEAR = 3 };

constexpr int SLICES = 8;
constexpr int LANES = 4;
constexpr int SLOTS = 128;
constexpr int STAGES = 7;

struct Command {
  int32_t kind;
  int32_t slot;
  int32_t argument;
  uint64_t tag;
};

struct Timed {
  int64_t cycle;
  Command command;
};

struct Item {
  bool marker;
};

struct Slice {
  // input buffer, with the wire pipeline in front of it
  std::deque<Timed> arriving;
  std::deque<Command> buffer;
  std::deque<int64_t> credit_returns;
  int credits;

  // issue state
  int window;
  int taken;
  int swept;
  int settle;
  int64_t last_event_issue;
  int64_t last_issue;
  bool valid[SLOTS];
  uint64_t tag[SLOTS];
  int applied[SLOTS];
  int idle[SLOTS];
  bool hit_open[SLOTS];
  int64_t last_step[SLOTS];
  uint64_t needs_step[2];

  // outputs
  std::deque<Item> records;
  bool marker_passed;
  int spills;
  int recent_events[8];

  // statistics
  int64_t sweep_start;
  int64_t longest_sweep;
};

struct Group {
  bool valid;
  int32_t kind[LANES];
  int32_t slice[LANES];
  Command command[LANES];
  bool broadcast;
  bool clear;
  bool last;
};

int lowest(const uint64_t mask[2]) {
  if (mask[0]) return __builtin_ctzll(mask[0]);
  if (mask[1]) return 64 + __builtin_ctzll(mask[1]);
  return -1;
}

void clear_bit(uint64_t mask[2], int slot) { mask[slot >> 6] &= ~(1ULL << (slot & 63)); }

void set_bit(uint64_t mask[2], int slot) { mask[slot >> 6] |= 1ULL << (slot & 63); }

void start_sweep(Slice &slice) {
  slice.needs_step[0] = slice.needs_step[1] = 0;
  for (int slot = 0; slot < SLOTS; slot++)
    if (slice.valid[slot] && slice.applied[slot] == slice.swept) set_bit(slice.needs_step, slot);
}

}  // namespace

extern "C" {

// configuration, in this order
enum Setting {
  SET_SHARED = 0,         // 0: a bank per lane, 1: one queue that any lane fills
  SET_DEPTH,              // entries per bank, or per queue when shared
  SET_CREDITS,            // command port credits
  SET_COMMAND_LATENCY,    // cycles from a send to the command's first issue
  SET_CREDIT_LATENCY,     // cycles from a slice pop to the credit at the port
  SET_CLOSE_WAIT,         // cycles that a close waits behind the last event issued
  SET_SETTLE,             // cycles between a close or marker and the next cursor step
  SET_RECORD_BUFFER,      // record buffer entries
  SET_SPILL_QUEUE,        // spill entries that the issue stage may fill
  SET_BUSY,               // cycles before a second step to one slot
  SET_SPILL_WINDOW,       // cycles for which an issued event holds spill room
  SET_COUNT
};

// statistics, in this order
enum Statistic {
  STAT_OFFERED = 0,
  STAT_REFUSED,
  STAT_EVENTS,
  STAT_CYCLES,
  STAT_LONGEST_SWEEP,
  STAT_MISSES,
  STAT_COUNT
};

// A refused cycle is written as the closes taken before it and its offset
// from the last of them, or from the first offer before any close.
int64_t queue_run(const int32_t *lanes, const uint64_t *tags, int64_t beats, const int64_t *settings,
                  int64_t *statistics, int64_t *refusals, int64_t refusal_room, int64_t *backlog) {
  const bool shared = settings[SET_SHARED] != 0;
  const int64_t depth = settings[SET_DEPTH];
  const int credits = static_cast<int>(settings[SET_CREDITS]);
  const int64_t command_latency = settings[SET_COMMAND_LATENCY];
  const int64_t credit_latency = settings[SET_CREDIT_LATENCY];
  const int64_t close_wait = settings[SET_CLOSE_WAIT];
  const int settle_cycles = static_cast<int>(settings[SET_SETTLE]);
  const size_t record_buffer = static_cast<size_t>(settings[SET_RECORD_BUFFER]);
  const int spill_queue = static_cast<int>(settings[SET_SPILL_QUEUE]);
  const int64_t busy = settings[SET_BUSY];
  const int64_t spill_window = std::min<int64_t>(settings[SET_SPILL_WINDOW], 7);

  std::vector<Slice> slices(SLICES);
  for (Slice &slice : slices) {
    slice.credits = credits;
    slice.window = 1;
    slice.taken = slice.swept = slice.settle = 0;
    slice.last_event_issue = slice.last_issue = -1000;
    for (int slot = 0; slot < SLOTS; slot++) {
      slice.valid[slot] = false;
      slice.tag[slot] = 0;
      slice.applied[slot] = slice.idle[slot] = 0;
      slice.hit_open[slot] = false;
      slice.last_step[slot] = -1000;
    }
    slice.needs_step[0] = slice.needs_step[1] = 0;
    slice.marker_passed = false;
    slice.spills = 0;
    for (int &recent : slice.recent_events) recent = 0;
    slice.sweep_start = -1;
    slice.longest_sweep = 0;
  }

  // top queues: commands in order, with the lane that wrote each
  std::vector<std::deque<std::pair<int, Command>>> queue(SLICES);
  std::vector<std::vector<int64_t>> fill(SLICES, std::vector<int64_t>(LANES, 0));
  std::vector<int64_t> queue_peak(SLICES, 0), path_peak(SLICES, 0);
  std::vector<std::vector<int64_t>> bank_peak(SLICES, std::vector<int64_t>(LANES, 0));

  // ingest
  int64_t next_beat = 0;
  bool tready = true;
  bool pin_valid = false;
  int64_t pin_beat = -1;
  std::deque<int64_t> skid;
  bool issued[LANES] = {false, false, false, false};

  Group s1{}, s2{};
  int64_t first_offer = -1, closes_taken = 0, close_cycle = 0;
  int64_t refused = 0, events = 0, misses = 0;
  int north_turn = 0, south_turn = 0, spill_turn[2] = {0, 0}, spill_chain = 0;
  int markers = 0;
  int64_t cycle = 0;
  int64_t quiet = 0;

  auto make_group = [&](int64_t beat, Group &group) {
    group = Group{};
    group.valid = true;
    bool control_seen = false;
    bool any_left = false;
    for (int lane = 0; lane < LANES; lane++) {
      group.kind[lane] = KIND_EMPTY;
      if (issued[lane]) continue;
      const int32_t *slot = lanes + (beat * LANES + lane) * 4;
      if (control_seen) {
        if (slot[0] != KIND_EMPTY) any_left = true;
        continue;
      }
      group.kind[lane] = slot[0];
      group.slice[lane] = slot[1];
      group.command[lane] = Command{slot[0] == KIND_EVENT ? COMMAND_EVENT : slot[0] == KIND_CLOSE ? COMMAND_CLOSE
                                                                                                  : COMMAND_CLEAR,
                                    slot[2], slot[3], tags[beat * LANES + lane]};
      if (slot[0] == KIND_CLOSE || slot[0] == KIND_CLEAR || slot[0] == KIND_CONTROL) {
        control_seen = true;
        group.broadcast = slot[0] == KIND_CLOSE || slot[0] == KIND_CLEAR;
        group.clear = slot[0] == KIND_CLEAR;
      }
    }
    group.last = !any_left;
  };

  auto writes = [&](const Group &group, int slice_index, int lane) {
    if (!group.valid) return false;
    int32_t kind = group.kind[lane];
    if (kind == KIND_EVENT) return group.slice[lane] == slice_index;
    return kind == KIND_CLOSE || kind == KIND_CLEAR;
  };

  while (true) {
    const bool offering = next_beat < beats;
    if (!offering && !pin_valid && skid.empty() && !s1.valid && !s2.valid) {
      bool idle_everywhere = true;
      for (int index = 0; index < SLICES; index++)
        if (!queue[index].empty() || !slices[index].buffer.empty() || !slices[index].arriving.empty() ||
            slices[index].taken != slices[index].swept)
          idle_everywhere = false;
      if (idle_everywhere || ++quiet > 100000) break;
    }

    // command ports: one send per cycle with a credit
    for (int index = 0; index < SLICES; index++) {
      Slice &slice = slices[index];
      while (!slice.credit_returns.empty() && slice.credit_returns.front() <= cycle) {
        slice.credits++;
        slice.credit_returns.pop_front();
      }
      if (!queue[index].empty() && slice.credits > 0) {
        auto entry = queue[index].front();
        queue[index].pop_front();
        fill[index][entry.first]--;
        slice.credits--;
        slice.arriving.push_back(Timed{cycle + command_latency, entry.second});
      }
      while (!slice.arriving.empty() && slice.arriving.front().cycle <= cycle) {
        slice.buffer.push_back(slice.arriving.front().command);
        slice.arriving.pop_front();
      }
    }

    // slices: one issue per cycle
    const bool phase = cycle & 1;
    for (int index = 0; index < SLICES; index++) {
      Slice &slice = slices[index];
      const int pending = slice.taken - slice.swept;
      const bool record_room = slice.records.size() < record_buffer;
      bool have_head = !slice.buffer.empty();
      Command head = have_head ? slice.buffer.front() : Command{0, 0, 0, 0};
      bool step = false;
      bool pop = false;
      bool settle_again = false;

      auto apply_step = [&](int slot) {
        slice.applied[slot]++;
        slice.last_step[slot] = cycle;
        clear_bit(slice.needs_step, slot);
        slice.idle[slot] = slice.hit_open[slot] ? 0 : std::min(slice.idle[slot] + 1, slice.window);
        slice.hit_open[slot] = false;
        if (slice.idle[slot] >= slice.window)
          slice.valid[slot] = false;
        else
          slice.records.push_back(Item{false});
        step = true;
      };

      // a lagging slot takes its steps before the event at the head
      if (phase && have_head && head.kind == COMMAND_EVENT && slice.valid[head.slot] &&
          slice.applied[head.slot] != slice.taken && record_room && cycle - slice.last_step[head.slot] >= busy) {
        apply_step(head.slot);
      } else if (phase && pending > 0 && slice.settle == 0 && record_room) {
        int slot = lowest(slice.needs_step);
        if (slot >= 0) {
          apply_step(slot);
        } else {
          slice.records.push_back(Item{true});
          slice.swept++;
          settle_again = true;
          step = true;
          if (slice.taken != slice.swept) start_sweep(slice);
          if (slice.sweep_start >= 0) {
            slice.longest_sweep = std::max(slice.longest_sweep, cycle - slice.sweep_start);
            slice.sweep_start = slice.taken != slice.swept ? cycle : -1;
          }
        }
      }

      int in_flight = 0;
      for (int64_t back = 1; back <= spill_window; back++)
        in_flight += slice.recent_events[(cycle - back) & 7];
      slice.recent_events[cycle & 7] = 0;
      if (have_head && head.kind == COMMAND_EVENT && !step && slice.spills + in_flight < spill_queue - 1 &&
          !(slice.valid[head.slot] && slice.applied[head.slot] != slice.taken)) {
        if (slice.valid[head.slot] && slice.tag[head.slot] == head.tag) {
          slice.hit_open[head.slot] = true;
        } else if (!slice.valid[head.slot]) {
          slice.valid[head.slot] = true;
          slice.tag[head.slot] = head.tag;
          slice.applied[head.slot] = slice.taken;
          slice.idle[head.slot] = 0;
          slice.hit_open[head.slot] = true;
        } else {
          slice.spills++;
          misses++;
        }
        slice.last_event_issue = cycle;
        slice.last_issue = cycle;
        slice.recent_events[cycle & 7] = 1;
        pop = true;
      } else if (have_head && head.kind == COMMAND_CLOSE && pending + head.argument <= slice.window &&
                 cycle - slice.last_event_issue > close_wait) {
        if (pending == 0) {
          slice.taken += head.argument;
          start_sweep(slice);
          slice.sweep_start = cycle;
        } else {
          slice.taken += head.argument;
        }
        settle_again = true;
        pop = true;
      } else if (have_head && head.kind == COMMAND_CLEAR && pending == 0 && slice.settle == 0 &&
                 cycle - slice.last_issue > STAGES) {
        for (int slot = 0; slot < SLOTS; slot++) slice.valid[slot] = false;
        slice.window = head.argument;
        settle_again = true;
        pop = true;
      }
      if (settle_again)
        slice.settle = settle_cycles;
      else if (slice.settle > 0)
        slice.settle--;
      if (step) slice.last_issue = cycle;
      if (pop) {
        slice.buffer.pop_front();
        slice.credit_returns.push_back(cycle + credit_latency);
      }
    }

    // result chains, one item per chain per cycle, equal turns, held at the marker
    for (int chain = 0; chain < 2; chain++) {
      int &turn = chain == 0 ? north_turn : south_turn;
      for (int step = 0; step < 4; step++) {
        int index = chain * 4 + (turn + step) % 4;
        Slice &slice = slices[index];
        if (slice.records.empty() || slice.marker_passed) continue;
        if (slice.records.front().marker) {
          slice.marker_passed = true;
          markers++;
        }
        slice.records.pop_front();
        turn = (turn + step + 1) % 4;
        break;
      }
    }
    if (markers == SLICES) {
      markers = 0;
      for (Slice &slice : slices) slice.marker_passed = false;
    }

    // spill chains into one port
    for (int attempt = 0; attempt < 2; attempt++) {
      int chain = (spill_chain + attempt) % 2;
      bool sent = false;
      for (int step = 0; step < 4; step++) {
        int index = chain * 4 + (spill_turn[chain] + step) % 4;
        if (slices[index].spills > 0) {
          slices[index].spills--;
          spill_turn[chain] = (spill_turn[chain] + step + 1) % 4;
          sent = true;
          break;
        }
      }
      if (sent) {
        spill_chain = (chain + 1) % 2;
        break;
      }
    }

    // pane control: stage 1 checks room against the queue fill left after this cycle's pops
    bool room = true;
    if (s1.valid) {
      for (int index = 0; index < SLICES && room; index++) {
        int64_t total_fill = static_cast<int64_t>(queue[index].size());
        int need_total = 0, write_total = 0;
        for (int lane = 0; lane < LANES; lane++) {
          bool need = writes(s1, index, lane);
          bool write = writes(s2, index, lane);
          need_total += need;
          write_total += write;
          if (!shared && need && depth - fill[index][lane] - write < 1) room = false;
        }
        if (shared && depth - total_fill - write_total < need_total) room = false;
      }
    }
    const bool hold = s1.valid && !room;

    // ingest head and group
    const bool from_pin = skid.empty();
    const bool group_valid = !from_pin || pin_valid;
    const int64_t head_beat = from_pin ? pin_beat : skid.front();
    Group group{};
    if (group_valid) make_group(head_beat, group);
    const bool blocked = group_valid && group.broadcast &&
                         ((s1.valid && s1.broadcast) || (s2.valid && s2.clear));
    const bool group_take = group_valid && !hold && !blocked;
    const bool ingest_pop = group_take && group.last;

    // stage 2 writes the queues
    if (s2.valid) {
      for (int index = 0; index < SLICES; index++)
        for (int lane = 0; lane < LANES; lane++)
          if (writes(s2, index, lane)) {
            Command command = s2.command[lane];
            queue[index].push_back({lane, command});
            fill[index][lane]++;
            if (s2.kind[lane] == KIND_EVENT) events++;
          }
      for (int lane = 0; lane < LANES; lane++)
        if (s2.kind[lane] == KIND_SPILLED) events++;
    }
    s2 = hold ? Group{} : s1;
    if (!hold) s1 = group_take ? group : Group{};

    // measured fill
    for (int index = 0; index < SLICES; index++) {
      queue_peak[index] = std::max<int64_t>(queue_peak[index], queue[index].size());
      for (int lane = 0; lane < LANES; lane++)
        bank_peak[index][lane] = std::max(bank_peak[index][lane], fill[index][lane]);
      int64_t path = static_cast<int64_t>(queue[index].size() + slices[index].arriving.size() +
                                          slices[index].buffer.size());
      path_peak[index] = std::max(path_peak[index], path);
    }

    // skid buffer and the registered ready
    if (group_take) {
      if (ingest_pop) {
        for (bool &lane : issued) lane = false;
      } else {
        bool done = false;
        for (int lane = 0; lane < LANES && !done; lane++) {
          if (issued[lane]) continue;
          issued[lane] = true;
          int32_t kind = lanes[(head_beat * LANES + lane) * 4];
          if (kind == KIND_CLOSE || kind == KIND_CLEAR || kind == KIND_CONTROL) done = true;
        }
      }
    }
    const bool push = pin_valid && !(from_pin && ingest_pop);
    if (ingest_pop && !from_pin) skid.pop_front();
    if (push) skid.push_back(pin_beat);
    const bool taken_now = offering && tready;
    if (offering) {
      if (first_offer < 0) first_offer = cycle;
      if (!tready) {
        if (refused < refusal_room) {
          refusals[2 * refused] = closes_taken;
          refusals[2 * refused + 1] = closes_taken == 0 ? cycle - first_offer : cycle - close_cycle;
        }
        refused++;
      }
    }
    if (taken_now) {
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[(next_beat * LANES + lane) * 4] == KIND_CLOSE) {
          closes_taken++;
          close_cycle = cycle;
        }
      pin_beat = next_beat++;
    }
    pin_valid = taken_now;
    tready = static_cast<int>(skid.size()) + (tready ? 1 : 0) <= 1;
    cycle++;
  }

  int64_t longest = 0;
  for (Slice &slice : slices) longest = std::max(longest, slice.longest_sweep);
  statistics[STAT_OFFERED] = beats + refused;
  statistics[STAT_REFUSED] = refused;
  statistics[STAT_EVENTS] = events;
  statistics[STAT_CYCLES] = cycle;
  statistics[STAT_LONGEST_SWEEP] = longest;
  statistics[STAT_MISSES] = misses;
  for (int index = 0; index < SLICES; index++) {
    backlog[index] = queue_peak[index];
    for (int lane = 0; lane < LANES; lane++) backlog[SLICES + index * LANES + lane] = bank_peak[index][lane];
    backlog[SLICES + SLICES * LANES + index] = path_peak[index];
  }
  return refused;
}
}
