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

// edges sampling rst_n high at which the ready register is still in reset
constexpr int64_t READY_RESET = 2;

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
  std::deque<int64_t> missing;
  bool spill_out;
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
  // slices whose write from this lane goes to the overflow queue
  uint32_t to_pool[LANES];
};

struct Pooled {
  int slice;
  std::pair<int, Command> entry;
};

enum PoolKind : int64_t { POOL_NONE = 0, POOL_IDEAL = 1, POOL_FIFO = 2 };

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
  SET_WINDOW_START,       // cycles after the first beat is taken that lie outside the measured window
  SET_POOL,               // 0: no pool, 1: ideal pool, 2: in-order overflow queue per group
  SET_POOL_SIZE,          // pooled entries per group
  SET_POOL_GROUP,         // slices that share one pool
  SET_POOL_MOVES,         // overflow entries moved into private queues per cycle and pool
  SET_POOL_PORTS,         // writes per cycle into one overflow queue, 0 for no limit
  SET_POOL_LATE,          // 1: stage 1 learns of a move a cycle after it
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
  STAT_LONGEST_REFUSAL,
  STAT_POOL_PEAK,
  STAT_POOL_DEMAND,
  STAT_PORT_HOLDS,
  STAT_COUNT
};

// A refused cycle is written as the closes taken before it and its offset
// from the last of them, or from the first offer before any close. Beat b is
// offered after gaps[b] cycles without an offer. Cycle 0 is the first cycle in
// which rst_n is high.
int64_t queue_run(const int32_t *lanes, const uint64_t *tags, const int64_t *gaps, int64_t beats,
                  const int64_t *settings, int64_t *statistics, int64_t *refusals, int64_t refusal_room,
                  int64_t *backlog, int64_t *per_close, int64_t close_room) {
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
  const int64_t window_start = settings[SET_WINDOW_START];
  const int64_t pool = settings[SET_POOL];
  const int64_t pool_size = settings[SET_POOL_SIZE];
  const int pool_group = pool != POOL_NONE ? static_cast<int>(settings[SET_POOL_GROUP]) : 1;
  const int64_t pool_moves = settings[SET_POOL_MOVES];
  const int64_t pool_ports = settings[SET_POOL_PORTS];
  const bool pool_late = settings[SET_POOL_LATE] != 0;
  const int pool_count = SLICES / pool_group;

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
    slice.spill_out = false;
    for (int &recent : slice.recent_events) recent = 0;
    slice.sweep_start = -1;
    slice.longest_sweep = 0;
  }

  // top queues: commands in order, with the lane that wrote each
  std::vector<std::deque<std::pair<int, Command>>> queue(SLICES);
  std::vector<std::vector<int64_t>> fill(SLICES, std::vector<int64_t>(LANES, 0));
  std::vector<int64_t> queue_peak(SLICES, 0), path_peak(SLICES, 0);
  std::vector<std::vector<int64_t>> bank_peak(SLICES, std::vector<int64_t>(LANES, 0));

  // fifo pool: an overflow queue per group, and each slice's commands waiting in it
  std::vector<std::deque<Pooled>> overflow(pool_count);
  std::vector<int64_t> pooled(SLICES, 0), moved(SLICES, 0);
  int64_t pool_peak = 0, pool_demand = 0, port_holds = 0;

  // ingest
  int64_t next_beat = 0;
  int64_t gap = beats > 0 ? gaps[0] : 0;
  bool tready = false;
  bool pin_valid = false;
  int64_t pin_beat = -1;
  std::deque<int64_t> skid;
  bool issued[LANES] = {false, false, false, false};

  Group s1{}, s2{};
  int64_t first_offer = -1, first_take = -1, closes_taken = 0, close_cycle = 0;
  int64_t refused = 0, events = 0, misses = 0;
  int64_t refusal_run = 0, longest_refusal = 0;
  for (int64_t close = 0; close < close_room; close++) per_close[close] = 0;
  int north_turn = 0, south_turn = 0;
  int markers = 0;

  // spill merge: a stage per slice, a link at the end of each chain, and the port's turn
  int stage_count[SLICES] = {}, stage_owed[SLICES] = {};
  bool stage_ready[SLICES];
  for (bool &ready : stage_ready) ready = true;
  int end_count[2] = {0, 0};
  int port_turn = 0;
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
    const bool waiting = next_beat < beats && gap > 0;
    const bool offering = next_beat < beats && !waiting;
    if (!offering && !waiting && !pin_valid && skid.empty() && !s1.valid && !s2.valid) {
      bool idle_everywhere = true;
      for (int index = 0; index < SLICES; index++)
        if (!queue[index].empty() || !slices[index].buffer.empty() || !slices[index].arriving.empty() ||
            slices[index].taken != slices[index].swept || pooled[index] != 0)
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

    // The overflow head moves into its private queue when that queue has room
    // after this cycle's pop. An entry moved now reaches the port next cycle.
    if (pool == POOL_FIFO) {
      std::fill(moved.begin(), moved.end(), 0);
      for (std::deque<Pooled> &waiting_entries : overflow) {
        for (int64_t move = 0; move < pool_moves && !waiting_entries.empty(); move++) {
          const Pooled &head = waiting_entries.front();
          if (static_cast<int64_t>(queue[head.slice].size()) >= depth) break;
          queue[head.slice].push_back(head.entry);
          pooled[head.slice]--;
          moved[head.slice]++;
          waiting_entries.pop_front();
        }
      }
    }

    // Slices issue once per cycle and step in odd cycles, the parity that their
    // phase registers take from the slice reset.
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
          slice.missing.push_back(cycle + spill_window + 1);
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

    // spill port: the north link, the south link and the top's own link in turn
    int end_pop[2] = {0, 0};
    for (int step = 0; step < 3; step++) {
      int source = (port_turn + step) % 3;
      if (source < 2 && end_count[source] > 0) {
        end_pop[source] = 1;
        port_turn = source + 1;
        break;
      }
    }

    // spill merge stages, all from the registered state
    bool capture[SLICES], up_valid[SLICES], up_pop[SLICES];
    for (int index = 0; index < SLICES; index++) {
      capture[index] = slices[index].spill_out && stage_ready[index];
      up_valid[index] = index % 4 != 0 && stage_count[index - 1] > 0;
      up_pop[index] = up_valid[index] && !capture[index] && stage_count[index] != 2;
    }
    int last_pop[2] = {0, 0};
    for (int index = 0; index < SLICES; index++) {
      const int ahead = index % 4;
      const int chain = index / 4;
      int out_pop = ahead == 3 ? stage_count[index] > 0 && end_count[chain] != 2 : up_pop[index + 1];
      if (ahead == 3) last_pop[chain] = out_pop;
      stage_count[index] += (capture[index] || up_pop[index]) - out_pop;
      if (capture[index])
        stage_owed[index] = ahead;
      else if (up_pop[index] && stage_owed[index] > 0)
        stage_owed[index]--;
      const bool was_ready = stage_ready[index];
      stage_ready[index] = stage_count[index] != 2 && !(stage_owed[index] != 0 && up_valid[index]);

      // the slice's spill queue and its output register
      Slice &slice = slices[index];
      const bool output_free = !slice.spill_out || was_ready;
      if (output_free) {
        slice.spill_out = slice.spills > 0;
        if (slice.spills > 0) slice.spills--;
      }
      while (!slice.missing.empty() && slice.missing.front() <= cycle + 1) {
        slice.spills++;
        slice.missing.pop_front();
      }
    }
    for (int chain = 0; chain < 2; chain++) end_count[chain] += last_pop[chain] - end_pop[chain];

    // pane control: stage 1 checks room against the queue fill left after this cycle's pops
    bool room = true;
    if (s1.valid && pool == POOL_NONE) {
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

    // Pools check the same fill, left after this cycle's pops and moves, plus
    // the writes of stage 2, as the shared queue's credits do.
    if (s1.valid && pool != POOL_NONE) {
      int64_t need_total[SLICES] = {}, write_total[SLICES] = {}, pool_write[SLICES] = {};
      for (int index = 0; index < SLICES; index++)
        for (int lane = 0; lane < LANES; lane++) {
          need_total[index] += writes(s1, index, lane);
          if (writes(s2, index, lane)) {
            write_total[index]++;
            pool_write[index] += (s2.to_pool[lane] >> index) & 1;
          }
        }
      for (int lane = 0; lane < LANES; lane++) s1.to_pool[lane] = 0;
      for (int first = 0; first < SLICES; first += pool_group) {
        int64_t demand = 0, overflow_need = 0;
        if (pool == POOL_IDEAL) {
          for (int index = first; index < first + pool_group; index++) {
            int64_t used = static_cast<int64_t>(queue[index].size()) + write_total[index] + need_total[index];
            demand += std::max<int64_t>(0, used - depth);
          }
        } else {
          // A write goes to the private queue only while none of its slice's
          // commands waits in the overflow queue, which keeps per-slice order.
          const std::deque<Pooled> &waiting_entries = overflow[first / pool_group];
          demand = static_cast<int64_t>(waiting_entries.size());
          for (int index = first; index < first + pool_group; index++) {
            const int64_t seen = pooled[index] + (pool_late ? moved[index] : 0);
            demand += pool_write[index] + (pool_late ? moved[index] : 0);
            int64_t direct = 0;
            if (seen == 0 && pool_write[index] == 0) {
              int64_t private_room = depth - static_cast<int64_t>(queue[index].size()) - write_total[index];
              direct = std::min(need_total[index], std::max<int64_t>(0, private_room));
            }
            overflow_need += need_total[index] - direct;
            int64_t placed = 0;
            for (int lane = 0; lane < LANES; lane++)
              if (writes(s1, index, lane) && placed++ >= direct) s1.to_pool[lane] |= 1u << index;
          }
          demand += overflow_need;
        }
        pool_demand = std::max(pool_demand, demand);
        if (demand > pool_size) room = false;
        if (pool == POOL_FIFO && pool_ports > 0 && overflow_need > pool_ports) {
          room = false;
          port_holds++;
        }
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
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < SLICES; index++)
          if (writes(s2, index, lane)) {
            Command command = s2.command[lane];
            if (pool == POOL_FIFO && ((s2.to_pool[lane] >> index) & 1)) {
              overflow[index / pool_group].push_back(Pooled{index, {lane, command}});
              pooled[index]++;
            } else {
              queue[index].push_back({lane, command});
            }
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
      const int64_t held = static_cast<int64_t>(queue[index].size()) + pooled[index];
      queue_peak[index] = std::max(queue_peak[index], held);
      for (int lane = 0; lane < LANES; lane++)
        bank_peak[index][lane] = std::max(bank_peak[index][lane], fill[index][lane]);
      int64_t path = held + static_cast<int64_t>(slices[index].arriving.size() + slices[index].buffer.size());
      path_peak[index] = std::max(path_peak[index], path);
    }
    if (pool == POOL_FIFO) {
      for (const std::deque<Pooled> &waiting_entries : overflow)
        pool_peak = std::max<int64_t>(pool_peak, waiting_entries.size());
    } else if (pool == POOL_IDEAL) {
      for (int first = 0; first < SLICES; first += pool_group) {
        int64_t used = 0;
        for (int index = first; index < first + pool_group; index++)
          used += std::max<int64_t>(0, static_cast<int64_t>(queue[index].size()) - depth);
        pool_peak = std::max(pool_peak, used);
      }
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
    if (waiting) gap--;
    if (offering) {
      if (first_offer < 0) first_offer = cycle;
      if (!tready) {
        const int64_t offset = closes_taken == 0 ? cycle - first_offer : cycle - close_cycle;
        if (refused < refusal_room) {
          refusals[2 * refused] = closes_taken;
          refusals[2 * refused + 1] = offset;
        }
        refused++;
        if (closes_taken > 0 || (first_take >= 0 && cycle - first_take >= window_start)) {
          per_close[std::min(closes_taken, close_room - 1)]++;
          longest_refusal = std::max(longest_refusal, ++refusal_run);
        }
      }
    }
    if (!offering || tready) refusal_run = 0;
    if (taken_now) {
      if (first_take < 0) first_take = cycle;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[(next_beat * LANES + lane) * 4] == KIND_CLOSE) {
          closes_taken++;
          close_cycle = cycle;
        }
      pin_beat = next_beat++;
      if (next_beat < beats) gap = gaps[next_beat];
    }
    pin_valid = taken_now;
    // The ready register is still in reset at the first two edges that sample
    // rst_n high, so a beat offered in cycle 0 is refused for three cycles.
    tready = cycle >= READY_RESET && static_cast<int>(skid.size()) + (tready ? 1 : 0) <= 1;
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
  statistics[STAT_LONGEST_REFUSAL] = longest_refusal;
  statistics[STAT_POOL_PEAK] = pool_peak;
  statistics[STAT_POOL_DEMAND] = pool_demand;
  statistics[STAT_PORT_HOLDS] = port_holds;
  for (int index = 0; index < SLICES; index++) {
    backlog[index] = queue_peak[index];
    for (int lane = 0; lane < LANES; lane++) backlog[SLICES + index * LANES + lane] = bank_peak[index][lane];
    backlog[SLICES + SLICES * LANES + index] = path_peak[index];
  }
  return refused;
}
}
