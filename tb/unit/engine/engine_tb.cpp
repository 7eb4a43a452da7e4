// ============================================================================
// engine_tb.cpp
// Ladder engine unit testbench with golden model
// ============================================================================

#include "Vengine_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

// ============================================================================
// Sizes and codes
// ============================================================================

constexpr int SLOTS       = 32;
constexpr int TOP         = 10;
constexpr int VENUES      = 6;
constexpr int INSTRUMENTS = 512;
constexpr int SWEEP       = 512;
constexpr int GROUP_SLOTS = 8;
constexpr int GROUPS      = SLOTS / GROUP_SLOTS;
constexpr int WRAP_LIMIT  = 16;
constexpr uint32_t STAMP_MASK = (1u << 14) - 1;

enum Kind { UPDATE = 0, CORRECT = 1, PURGE = 2, READ = 3, CLEAR = 4, FENCE = 5 };
enum RequestKind { SREQ_UPDATE = 0, SREQ_FENCE = 1 };
enum Origin { READ_REFRESH = 0, READ_HOST = 1, PURGE_LAST = 2, PURGE_EARLY = 3 };

// An op of kind RANDOM is drawn when it is presented, so that it sees the
// model state of every earlier op.
constexpr int RANDOM = -1;

struct Op {
  int      kind = UPDATE;
  uint32_t seq = 0;
  int      venue = 0;
  int      instrument = 0;
  uint32_t price = 0;
  uint32_t old_qty = 0;
  uint32_t new_qty = 0;
  int      slot = 0;
  int      generation = 0;
  int      epoch = 0;
  uint32_t stamp = 0;
  int32_t  amount = 0;
  int      buffer = 0;
  int      origin = 0;
  uint32_t words[SLOTS] = {};
};

struct Beat {
  int      kind, side, instrument, origin;
  uint32_t seq;
  bool     last, changed, level_valid;
  uint32_t price, quantity, map;

  bool operator==(const Beat &other) const {
    return kind == other.kind && side == other.side && seq == other.seq && instrument == other.instrument &&
           origin == other.origin && last == other.last && changed == other.changed &&
           level_valid == other.level_valid && price == other.price &&
           quantity == other.quantity && map == other.map;
  }
  std::string text() const {
    char line[200];
    snprintf(line, sizeof line,
             "kind %d side %d seq %u instr %d origin %d last %d changed %d valid %d price %u qty %d map %02x",
             kind, side, seq, instrument, origin, last, changed, level_valid, price, (int32_t)quantity, map);
    return line;
  }
};

struct Request {
  int      kind, venue, side, instrument, slot, generation, epoch;
  uint32_t stamp;
  bool     bit_set, purge_buffer;
  uint32_t old_qty, new_qty;

  bool operator==(const Request &other) const {
    return kind == other.kind && venue == other.venue && side == other.side &&
           instrument == other.instrument && slot == other.slot && generation == other.generation &&
           epoch == other.epoch && stamp == other.stamp && bit_set == other.bit_set &&
           old_qty == other.old_qty && new_qty == other.new_qty && purge_buffer == other.purge_buffer;
  }
  std::string text() const {
    char line[240];
    snprintf(line, sizeof line,
             "kind %d venue %d side %d instr %d slot %d gen %d epoch %d stamp %u b %d old %u new %u buffer %d",
             kind, venue, side, instrument, slot, generation, epoch, stamp, bit_set, old_qty, new_qty,
             purge_buffer);
    return line;
  }
};

// ============================================================================
// Golden ladder model
// ============================================================================

struct Level {
  uint32_t price = 0;
  int32_t  quantity = 0;
  uint32_t map = 0;
  bool     valid = false;
  int      rank = 0;
};

struct Ladder {
  Level slot[SLOTS];
  int   generation[SLOTS] = {};
  int   epoch[GROUPS] = {};
};

static int32_t published(int32_t quantity) { return quantity < 0 ? 0 : quantity; }

class Model {
 public:
  explicit Model(int side) : side_(side) { reset(); }

  int side() const { return side_; }

  void reset() {
    ladders_.assign(INSTRUMENTS, Ladder());
    depth_drops = 0;
    stale = 0;
    unsure = 0;
    wrap_count = 0;
  }

  const Ladder &ladder(int instrument) const { return ladders_[instrument]; }

  void apply(const Op &op, std::vector<Beat> &beats, std::vector<Request> &requests) {
    Ladder &ladder = ladders_[op.instrument];
    for (bool &wrapped : wrapped_) wrapped = false;
    switch (op.kind) {
      case UPDATE:  update(ladder, op, beats, requests); break;
      case CORRECT: correct(ladder, op, beats); break;
      case PURGE:   purge(ladder, op, beats); break;
      case READ:    top_beats(ladder, op, false, false, beats); break;
      case CLEAR:   clear(ladder, op, beats); break;
      case FENCE:
        requests.push_back({SREQ_FENCE, op.venue, side_, op.instrument, 0, 0, 0, 0, false, false, 0, 0});
        break;
    }

    // An op raises the epoch of every group in which a generation wrapped,
    // and adds one to the wrap count if it raised any
    bool rise = false;
    for (int group = 0; group < GROUPS; group++) {
      if (!wrapped_[group]) continue;
      ladder.epoch[group] = (ladder.epoch[group] + 1) & 15;
      rise = true;
    }
    if (rise) wrap_count = (wrap_count + 1) & STAMP_MASK;

    if (beats.empty()) beats.push_back(header(op));
    for (auto &beat : beats) beat.last = false;
    beats.back().last = true;
  }

  uint32_t depth_drops = 0;
  uint32_t stale = 0;
  uint32_t unsure = 0;
  uint32_t wrap_count = 0;
  std::map<std::string, uint32_t> cases;

 private:
  bool better(uint32_t a, uint32_t b) const { return side_ == 0 ? a > b : a < b; }

  static int find(const Ladder &ladder, uint32_t price) {
    for (int k = 0; k < SLOTS; k++)
      if (ladder.slot[k].valid && ladder.slot[k].price == price) return k;
    return -1;
  }

  static int at_rank(const Ladder &ladder, int rank) {
    for (int k = 0; k < SLOTS; k++)
      if (ladder.slot[k].valid && ladder.slot[k].rank == rank) return k;
    return -1;
  }

  void bump(Ladder &ladder, int slot) {
    ladder.generation[slot] = (ladder.generation[slot] + 1) & 15;
    if (ladder.generation[slot] == 0) wrapped_[slot / GROUP_SLOTS] = true;
  }

  void remove(Ladder &ladder, int slot) {
    int rank = ladder.slot[slot].rank;
    ladder.slot[slot].valid = false;
    bump(ladder, slot);
    for (auto &level : ladder.slot)
      if (level.valid && level.rank > rank) level.rank--;
  }

  Beat header(const Op &op) const {
    Beat beat{};
    beat.side = side_;
    beat.kind = op.kind;
    beat.seq = op.seq;
    beat.instrument = op.instrument;
    beat.origin = op.origin;
    return beat;
  }

  Beat level_beat(const Op &op, uint32_t price, int32_t quantity, uint32_t map) {
    Beat beat = header(op);
    beat.level_valid = true;
    beat.price = price;
    beat.quantity = (uint32_t)quantity;
    beat.map = map;
    return beat;
  }

  void update(Ladder &ladder, const Op &op, std::vector<Beat> &beats, std::vector<Request> &requests) {
    uint32_t bit = 1u << op.venue;
    int m = find(ladder, op.price);

    if (m >= 0) {
      Level &level = ladder.slot[m];
      bool b = level.map & bit;
      int32_t old_quantity = level.quantity;
      uint32_t old_map = level.map;
      int rank = level.rank;
      level.quantity = (int32_t)((uint32_t)level.quantity + op.new_qty - (b ? op.old_qty : 0));
      level.map = op.new_qty ? (level.map | bit) : (level.map & ~bit);
      if (b || op.new_qty)
        requests.push_back({SREQ_UPDATE, op.venue, side_, op.instrument, m, ladder.generation[m],
                            ladder.epoch[m / GROUP_SLOTS], wrap_count, b, false, op.old_qty, op.new_qty});
      if (level.map == 0) {
        remove(ladder, m);
        cases[rank < TOP ? "delete in top ten" : "delete below"]++;
        if (rank < TOP) {
          beats.push_back(level_beat(op, op.price, 0, 0));
          int next = at_rank(ladder, TOP - 1);
          if (next >= 0) {
            const Level &moved = ladder.slot[next];
            beats.push_back(level_beat(op, moved.price, moved.quantity, moved.map));
          }
        }
      } else if (rank < TOP &&
                 (published(old_quantity) != published(level.quantity) || old_map != level.map)) {
        beats.push_back(level_beat(op, op.price, level.quantity, level.map));
      }
      return;
    }

    if (op.new_qty == 0) return;

    int rank = 0;
    int free_slot = -1;
    for (int k = 0; k < SLOTS; k++) {
      if (ladder.slot[k].valid && better(ladder.slot[k].price, op.price)) rank++;
      if (!ladder.slot[k].valid && free_slot < 0) free_slot = k;
    }
    int slot = free_slot;
    if (slot < 0) {
      int worst = at_rank(ladder, SLOTS - 1);
      if (!better(op.price, ladder.slot[worst].price)) {
        depth_drops++;
        return;
      }
      ladder.slot[worst].valid = false;
      bump(ladder, worst);
      slot = worst;
      cases["eviction"]++;
    }

    int old_edge = at_rank(ladder, TOP - 1);
    for (auto &level : ladder.slot)
      if (level.valid && level.rank >= rank) level.rank++;
    ladder.slot[slot] = {op.price, (int32_t)op.new_qty, bit, true, rank};
    int group = slot / GROUP_SLOTS;
    requests.push_back({SREQ_UPDATE, op.venue, side_, op.instrument, slot, ladder.generation[slot],
                        (ladder.epoch[group] + (wrapped_[group] ? 1 : 0)) & 15, wrap_count, false, false,
                        op.old_qty, op.new_qty});
    cases[rank < TOP ? "insert in top ten" : "insert below"]++;
    if (rank < TOP) {
      beats.push_back(level_beat(op, op.price, (int32_t)op.new_qty, bit));
      if (old_edge >= 0) beats.push_back(level_beat(op, ladder.slot[old_edge].price, 0, 0));
    }
  }

  void correct(Ladder &ladder, const Op &op, std::vector<Beat> &beats) {
    Level &level = ladder.slot[op.slot];
    if (!level.valid || ladder.generation[op.slot] != op.generation) {
      stale++;
      return;
    }
    uint32_t age = (wrap_count - op.stamp) & STAMP_MASK;
    if (ladder.epoch[op.slot / GROUP_SLOTS] != op.epoch || age >= WRAP_LIMIT) {
      unsure++;
      cases["correct unsure"]++;
      return;
    }
    int32_t old_quantity = level.quantity;
    level.quantity = (int32_t)((uint32_t)level.quantity + (uint32_t)op.amount);
    cases["correct applied"]++;
    if (level.quantity < 0) cases["negative aggregate"]++;
    if (level.rank < TOP && published(old_quantity) != published(level.quantity))
      beats.push_back(level_beat(op, level.price, level.quantity, level.map));
  }

  std::vector<Level> top_ten(const Ladder &ladder) const {
    std::vector<Level> top(TOP);
    for (int rank = 0; rank < TOP; rank++) {
      int k = at_rank(ladder, rank);
      if (k >= 0) top[rank] = ladder.slot[k];
    }
    return top;
  }

  static bool same(const std::vector<Level> &a, const std::vector<Level> &b) {
    for (int rank = 0; rank < TOP; rank++) {
      if (a[rank].valid != b[rank].valid) return false;
      if (a[rank].valid && (a[rank].price != b[rank].price || a[rank].quantity != b[rank].quantity ||
                            a[rank].map != b[rank].map))
        return false;
    }
    return true;
  }

  void top_beats(const Ladder &ladder, const Op &op, bool changed, bool empty, std::vector<Beat> &beats) {
    for (int rank = 0; rank < TOP; rank++) {
      int k = empty ? -1 : at_rank(ladder, rank);
      Beat beat = header(op);
      beat.changed = changed;
      if (k >= 0) {
        beat.level_valid = true;
        beat.price = ladder.slot[k].price;
        beat.quantity = (uint32_t)ladder.slot[k].quantity;
        beat.map = ladder.slot[k].map;
      }
      beats.push_back(beat);
    }
  }

  void purge(Ladder &ladder, const Op &op, std::vector<Beat> &beats) {
    uint32_t bit = 1u << op.venue;
    auto before = top_ten(ladder);
    for (int k = 0; k < SLOTS; k++) {
      Level &level = ladder.slot[k];
      if (!level.valid || !(level.map & bit)) continue;
      level.quantity = (int32_t)((uint32_t)level.quantity - op.words[k]);
      level.map &= ~bit;
    }
    std::vector<int> order;
    int deleted = 0;
    for (int rank = 0; rank < SLOTS; rank++) {
      int k = at_rank(ladder, rank);
      if (k < 0) continue;
      if (ladder.slot[k].map == 0) {
        deleted++;
        ladder.slot[k].valid = false;
        bump(ladder, k);
      } else {
        order.push_back(k);
      }
    }
    for (size_t rank = 0; rank < order.size(); rank++) ladder.slot[order[rank]].rank = (int)rank;
    cases[deleted > 1 ? "purge, several deletes" : deleted ? "purge, one delete" : "purge, no delete"]++;
    bool changed = !same(before, top_ten(ladder));
    if (changed) cases["purge, top ten changed"]++;

    // The beats of a PURGE_EARLY are all invalid, since no refresh is
    // built from them, but its changed flag is kept
    top_beats(ladder, op, changed, op.origin == PURGE_EARLY, beats);
  }

  void clear(Ladder &ladder, const Op &op, std::vector<Beat> &beats) {
    bool changed = false;
    for (int k = 0; k < SLOTS; k++) {
      if (!ladder.slot[k].valid) continue;
      changed = true;
      ladder.slot[k].valid = false;
      bump(ladder, k);
    }
    top_beats(ladder, op, changed, true, beats);
  }

  int side_;
  std::vector<Ladder> ladders_;
  bool wrapped_[GROUPS] = {};
};

// ============================================================================
// Bench
// ============================================================================

class Bench {
 public:
  Bench(int side, uint32_t seed) : model(side), side_(side), random_(seed) {
    top_ = new Vengine_harness;
    top_->clk = 0;
    top_->rst = 1;
    top_->eval();
  }
  ~Bench() {
    top_->final();
    delete top_;
  }

  Model model;
  int failures = 0;
  uint64_t cycle = 0;
  uint32_t next_seq = 0;
  uint32_t unsure_pulses = 0;
  double comp_ready_rate = 0.8;
  double sreq_ready_rate = 0.8;
  std::map<uint32_t, uint64_t> completion_cycle;
  std::vector<uint64_t> accept_cycle;

  void fail(const std::string &message) {
    if (failures < 20) fprintf(stderr, "side %d cycle %llu: %s\n", side_, (unsigned long long)cycle, message.c_str());
    failures++;
  }

  // A named check that known_misses.tsv lists is reported as a miss and
  // leaves the result alone
  std::set<std::string> listed;
  int misses = 0;

  void fail_check(const std::string &check, const std::string &message) {
    if (!listed.count(check)) {
      fail(check + ": " + message);
      return;
    }
    printf("MISS %s side %d: %s\n", check.c_str(), side_, message.c_str());
    misses++;
  }

  // Reset and check the sweep
  void reset(int cycles) {
    present_ = false;
    top_->rst = 1;
    for (int k = 0; k < cycles; k++) step();
    top_->rst = 0;
    expected_beats_.clear();
    expected_requests_.clear();
    buffer_busy_[0] = buffer_busy_[1] = false;
    model.reset();
    unsure_pulses = 0;
    sram_.clear();
    book_.clear();
    int busy = 0;
    while (top_->busy_clear || busy == 0) {
      step();
      if (top_->busy_clear && top_->op_ready) fail("op_ready during reset sweep");
      if (top_->comp_valid || top_->sreq_valid) fail("output during reset sweep");
      if (++busy > SWEEP + 8) {
        fail("reset sweep does not end");
        break;
      }
    }
    if (busy < SWEEP) fail("reset sweep shorter than 512 cycles: " + std::to_string(busy));
  }

  void submit(const Op &op) { queue_.push_back(op); }

  void submit_random() {
    Op op;
    op.kind = RANDOM;
    queue_.push_back(op);
  }

  std::vector<int> instruments = {3, 4, 300, 511};
  uint32_t price_base = 20000;
  int price_spread = 56;

  bool idle() const { return queue_.empty() && !present_ && expected_beats_.empty() && expected_requests_.empty(); }

  void run_until_idle(uint64_t limit) {
    uint64_t start = cycle;
    while (!idle()) {
      step();
      if (cycle - last_progress_ > 5000) {
        fail("no progress, " + std::to_string(expected_beats_.size()) + " beats and " +
             std::to_string(expected_requests_.size()) + " requests outstanding");
        return;
      }
      if (cycle - start > limit) {
        fail("run limit reached");
        return;
      }
    }
    for (int k = 0; k < 20; k++) step();
  }

  // Random op source
  Op random_op() {
    uint32_t base = price_base;
    int spread = price_spread;
    Op op;
    op.instrument = instruments[uniform(instruments.size())];
    int choice = (int)uniform(100);
    if (choice < 72) {
      op.kind = UPDATE;
      op.venue = (int)uniform(VENUES);
      op.price = base + (uint32_t)uniform(spread);
      uint32_t held = book_[key(op.venue, op.instrument, op.price)];
      op.old_qty = uniform(10) == 0 ? quantity() : held;
      op.new_qty = uniform(4) == 0 ? 0 : quantity();
    } else if (choice < 80) {
      op.kind = CORRECT;
      op.slot = (int)uniform(SLOTS);
      const Ladder &ladder = model.ladder(op.instrument);
      op.generation = uniform(4) == 0 ? (int)uniform(16) : ladder.generation[op.slot];
      op.epoch = uniform(8) == 0 ? (int)uniform(16) : ladder.epoch[op.slot / GROUP_SLOTS];
      switch (uniform(8)) {
        case 0:  op.stamp = (uint32_t)uniform(STAMP_MASK + 1); break;
        case 1:  op.stamp = model.wrap_count - WRAP_LIMIT - (uint32_t)uniform(64); break;
        default: op.stamp = model.wrap_count - (uint32_t)uniform(WRAP_LIMIT); break;
      }
      op.stamp &= STAMP_MASK;
      op.amount = (int32_t)uniform(2001) - 1000;
      if (uniform(8) == 0) op.amount = 0;
    } else if (choice < 86) {
      op.kind = PURGE;
      op.venue = (int)uniform(VENUES);
      op.origin = 2 + (int)uniform(2);
    } else if (choice < 93) {
      op.kind = READ;
      op.origin = (int)uniform(2);
    } else if (choice < 95) {
      op.kind = CLEAR;
    } else {
      op.kind = FENCE;
      op.venue = (int)uniform(VENUES);
    }
    return op;
  }

  uint64_t uniform(uint64_t range) { return std::uniform_int_distribution<uint64_t>(0, range - 1)(random_); }

  uint32_t quantity() {
    switch (uniform(8)) {
      case 0:  return (uint32_t)(0x0FFFFFFF - uniform(4));
      case 1:  return 1 + (uint32_t)uniform(3);
      default: return 1 + (uint32_t)uniform(100000);
    }
  }

  std::deque<Op> queue_;

  void step() {
    // Present the next op
    if (!present_ && !queue_.empty() && !top_->rst) {
      if (queue_.front().kind == RANDOM) queue_.front() = random_op();
      current_ = queue_.front();
      if (current_.kind != PURGE || !buffer_busy_[next_buffer_]) {
        queue_.pop_front();
        current_.seq = next_seq & 0xFFFF;
        next_seq++;
        if (current_.kind == PURGE) {
          current_.buffer = next_buffer_;
          next_buffer_ ^= 1;
          for (int k = 0; k < SLOTS; k++) {
            current_.words[k] = sram_[key(current_.venue, current_.instrument, (uint32_t)k)];
            if (uniform(16) == 0) current_.words[k] = (uint32_t)uniform(1000);
          }
          write_words(current_);
        }
        present_ = true;
      }
    }
    drive();

    top_->comp_ready = chance(comp_ready_rate);
    top_->sreq_ready = chance(sreq_ready_rate);
    top_->clk = 0;
    top_->eval();

    if (top_->rst && (top_->op_ready || top_->comp_valid || top_->sreq_valid)) fail("handshake offered in reset");
    bool op_fire = top_->op_valid && top_->op_ready;
    bool comp_fire = top_->comp_valid && top_->comp_ready;
    bool sreq_fire = top_->sreq_valid && top_->sreq_ready;
    Beat beat = sample_beat();
    Request request = sample_request();
    if (top_->correct_unsure && !top_->rst) unsure_pulses++;
    if (top_->purge_consumed) buffer_busy_[top_->purge_consumed_buffer] = false;

    top_->clk = 1;
    top_->eval();
    cycle++;

    if (op_fire) accept(current_);
    if (comp_fire) check_beat(beat);
    if (sreq_fire) check_request(request);
  }

 private:
  static uint64_t key(int venue, int instrument, uint32_t index) {
    return ((uint64_t)venue << 48) | ((uint64_t)instrument << 32) | index;
  }

  bool chance(double rate) { return std::uniform_real_distribution<double>(0, 1)(random_) < rate; }

  void write_words(const Op &op) {
    for (int k = 0; k < SLOTS; k++) {
      int bit = op.buffer * SLOTS * 28 + k * 28;
      for (int b = 0; b < 28; b++) {
        int position = bit + b;
        uint32_t &word = top_->purge_words[position / 32];
        if ((op.words[k] >> b) & 1) word |= 1u << (position % 32);
        else                        word &= ~(1u << (position % 32));
      }
    }
  }

  void drive() {
    top_->op_valid = present_;
    top_->op_kind = current_.kind;
    top_->op_merge_seq = current_.seq;
    top_->op_venue = current_.venue;
    top_->op_instrument = current_.instrument;
    top_->op_price = current_.price;
    top_->op_old_qty = current_.old_qty;
    top_->op_new_qty = current_.new_qty;
    top_->op_slot = current_.slot;
    top_->op_generation = current_.generation;
    top_->op_epoch = current_.epoch;
    top_->op_stamp = current_.stamp;
    top_->op_amount = (uint32_t)current_.amount;
    top_->op_purge_buffer = current_.buffer;
    top_->op_origin = current_.origin;
  }

  void accept(const Op &op) {
    accept_cycle.push_back(cycle);
    std::vector<Beat> beats;
    std::vector<Request> requests;
    model.apply(op, beats, requests);
    for (auto &beat : beats) expected_beats_.push_back(beat);
    for (auto &request : requests) {
      expected_requests_.push_back(request);
      if (request.kind == SREQ_UPDATE) {
        sram_[key(request.venue, request.instrument, (uint32_t)request.slot)] = request.new_qty;
      }
    }
    if (op.kind == UPDATE) book_[key(op.venue, op.instrument, op.price)] = op.new_qty;
    if (op.kind == PURGE) buffer_busy_[op.buffer] = true;
    if (op.kind == PURGE || op.kind == CLEAR) {
      for (auto it = book_.begin(); it != book_.end();) {
        int venue = (int)(it->first >> 48);
        int instrument = (int)((it->first >> 32) & 0xFFFF);
        if (instrument == op.instrument && (op.kind == CLEAR || venue == op.venue)) it = book_.erase(it);
        else ++it;
      }
    }
    present_ = false;
  }

  Beat sample_beat() const {
    Beat beat{};
    beat.kind = top_->comp_kind;
    beat.side = top_->comp_side;
    beat.seq = top_->comp_merge_seq;
    beat.instrument = top_->comp_instrument;
    beat.origin = top_->comp_origin;
    beat.last = top_->comp_last;
    beat.changed = top_->comp_changed;
    beat.level_valid = top_->comp_level_valid;
    beat.price = top_->comp_price;
    beat.quantity = top_->comp_quantity;
    beat.map = top_->comp_map;
    return beat;
  }

  Request sample_request() const {
    Request request{};
    request.kind = top_->sreq_kind;
    request.purge_buffer = top_->sreq_purge_buffer;
    request.venue = top_->sreq_venue;
    request.side = top_->sreq_side;
    request.instrument = top_->sreq_instrument;
    request.slot = top_->sreq_slot;
    request.generation = top_->sreq_generation;
    request.epoch = top_->sreq_epoch;
    request.stamp = top_->sreq_stamp;
    request.bit_set = top_->sreq_bit_set;
    request.old_qty = top_->sreq_old_qty;
    request.new_qty = top_->sreq_new_qty;
    return request;
  }

  void check_beat(const Beat &beat) {
    last_progress_ = cycle;
    if (expected_beats_.empty()) {
      fail("unexpected beat " + beat.text());
      return;
    }
    Beat expected = expected_beats_.front();
    expected_beats_.pop_front();
    if (!(beat == expected)) fail("beat mismatch\n  got      " + beat.text() + "\n  expected " + expected.text());
    if (beat.last) completion_cycle[beat.seq] = cycle;
  }

  void check_request(const Request &request) {
    last_progress_ = cycle;
    if (expected_requests_.empty()) {
      fail("unexpected request " + request.text());
      return;
    }
    Request expected = expected_requests_.front();
    expected_requests_.pop_front();
    if (!(request == expected))
      fail("request mismatch\n  got      " + request.text() + "\n  expected " + expected.text());
  }

  int side_;
  std::mt19937_64 random_;
  Vengine_harness *top_;
  Op current_;
  bool present_ = false;
  bool buffer_busy_[2] = {false, false};
  int next_buffer_ = 0;
  uint64_t last_progress_ = 0;
  std::deque<Beat> expected_beats_;
  std::deque<Request> expected_requests_;
  std::map<uint64_t, uint32_t> sram_;
  std::map<uint64_t, uint32_t> book_;

 public:
  Vengine_harness *top() { return top_; }
};

// ============================================================================
// Rate checks
// ============================================================================

// Completions of a burst on the given instruments, every op one beat, with
// both outputs always ready; returns the cycle gaps between completions.
static std::vector<uint64_t> burst_gaps(Bench &bench, const std::vector<int> &instruments, int count) {
  bench.comp_ready_rate = 1.0;
  bench.sreq_ready_rate = 1.0;

  for (int instrument : instruments) {
    for (int level = 0; level < 12; level++) {
      Op op;
      op.kind = UPDATE;
      op.venue = 0;
      op.instrument = instrument;
      op.price = 5000 + (uint32_t)level;
      op.new_qty = 100;
      bench.submit(op);
    }
  }
  bench.run_until_idle(100000);

  uint32_t first = bench.next_seq & 0xFFFF;
  for (int k = 0; k < count; k++) {
    Op op;
    op.kind = UPDATE;
    op.venue = 0;
    op.instrument = instruments[k % instruments.size()];
    op.price = 5000 + (uint32_t)(k % 12);
    op.old_qty = 100 + (uint32_t)(k / (int)instruments.size() % 2);
    op.new_qty = 101 - (uint32_t)(k / (int)instruments.size() % 2);
    bench.submit(op);
  }
  bench.run_until_idle(100000);

  std::vector<uint64_t> gaps;
  for (int k = 1; k < count; k++) {
    uint32_t seq = (first + (uint32_t)k) & 0xFFFF;
    gaps.push_back(bench.completion_cycle[seq] - bench.completion_cycle[(seq - 1) & 0xFFFF]);
  }
  return gaps;
}

// The single-ladder loop of the specification is at most 7 cycles, which is
// what carries 12 M updates/s on one ladder; a burst must never be slower.
static void check_rate(Bench &bench, const std::vector<int> &instruments, uint64_t limit, const char *name) {
  auto gaps = burst_gaps(bench, instruments, 240);
  uint64_t total = 0;
  int wrong = 0;
  for (size_t k = 16; k < gaps.size(); k++) {
    total += gaps[k];
    if (gaps[k] > limit) wrong++;
  }
  double mean = (double)total / (double)(gaps.size() - 16);
  printf("  %s: %.2f cycles per op (at most %llu), %d gaps over\n", name, mean, (unsigned long long)limit, wrong);
  if (wrong) bench.fail(std::string(name) + " rate wrong");
}

// ============================================================================
// Loop occupancy
// ============================================================================

// Limits of the op cost table, each with the name of its check. A listed
// check over its limit is reported as a miss, and run.sh holds the hold it
// reports to the band of its row.
struct Cost {
  const char *name;
  const char *check;
  int         kind;
  int         origin;
  uint64_t    limit;
};

const Cost COSTS[] = {
    {"UPDATE",                   "engine_update_occupancy",       UPDATE,  0,            6},
    {"CORRECT",                  "engine_correct_occupancy",      CORRECT, 0,            6},
    {"READ_REFRESH",             "engine_read_refresh_occupancy", READ,    READ_REFRESH, 12},
    {"READ_HOST",                "engine_read_host_occupancy",    READ,    READ_HOST,    12},
    {"PURGE_EARLY, full ladder", "engine_purge_early_occupancy",  PURGE,   PURGE_EARLY,  12},
    {"PURGE_LAST, full ladder",  "engine_purge_last_occupancy",   PURGE,   PURGE_LAST,   12},
    {"CLEAR",                    "engine_clear_occupancy",        CLEAR,   0,            12},
    {"FENCE",                    "engine_fence_occupancy",        FENCE,   0,            6},
};

static const Cost &cost_of(const Op &op) {
  for (const Cost &cost : COSTS)
    if (cost.kind == op.kind && cost.origin == op.origin) return cost;
  fprintf(stderr, "no cost for kind %d origin %d\n", op.kind, op.origin);
  exit(2);
}

// Runs the ops with the next one always offered and both outputs always
// ready, and holds each op to its own limit. The input register takes an op
// on the cycle after the engine loads the one before, so the gap between
// the accepts of ops k + 1 and k + 2 is the time op k held the loop. The
// first op and the last two are left out. In a mixed stream an op is
// reported together with the op before it.
static void check_stream(Bench &bench, const std::vector<Op> &ops, bool mixed) {
  bench.comp_ready_rate = 1.0;
  bench.sreq_ready_rate = 1.0;
  size_t first = bench.accept_cycle.size();
  for (const Op &op : ops) bench.submit(op);
  bench.run_until_idle(200000);
  if (bench.accept_cycle.size() != first + ops.size()) {
    bench.fail("occupancy stream: " + std::to_string(bench.accept_cycle.size() - first) + " of " +
               std::to_string(ops.size()) + " ops taken");
    return;
  }

  // Longest hold of each name, in the order first seen
  std::vector<std::pair<std::string, const Cost *>> names;
  std::map<std::string, uint64_t> worst;
  for (size_t k = 1; k + 2 < ops.size(); k++) {
    const Cost &cost = cost_of(ops[k]);
    std::string name = cost.name;
    if (mixed) name = std::string(cost.name) + " after " + cost_of(ops[k - 1]).name;
    uint64_t hold = bench.accept_cycle[first + k + 2] - bench.accept_cycle[first + k + 1];
    if (!worst.count(name)) names.push_back({name, &cost});
    worst[name] = std::max(worst[name], hold);
  }

  for (auto &[name, cost] : names) {
    printf("  occupancy %-44s %2llu cycles (at most %llu)\n", name.c_str(), (unsigned long long)worst[name],
           (unsigned long long)cost->limit);
    std::string hold = std::to_string(worst[name]) + " cycles";
    if (worst[name] > cost->limit)
      bench.fail_check(cost->check, "occupancy over the limit for " + name + ", " + hold + " against " +
                                        std::to_string(cost->limit));
  }
}

// Full ladders of 32 levels. Venue 0 holds every level, alone in every
// third one, and one ladder of the set is held by venue 0 alone, so a
// PURGE of venue 0 deletes from a third of the levels up to all of them.
static void fill_ladders(Bench &bench, int first, int count) {
  for (int instrument = first; instrument < first + count; instrument++) {
    for (int level = 0; level < SLOTS; level++) {
      for (int venue = 0; venue < 3; venue++) {
        if (venue > 0 && (level % 3 == 0 || instrument == first)) continue;
        Op op;
        op.kind = UPDATE;
        op.venue = venue;
        op.instrument = instrument;
        op.price = 30000 + (uint32_t)(level * 7 + instrument % 5);
        op.new_qty = 1000 + (uint32_t)(level * 10 + venue);
        bench.submit(op);
      }
    }
  }
  bench.run_until_idle(400000);
}

static void check_occupancy(Bench &bench) {
  const int first = 400;
  const int count = 24;

  // One stream per row of the table; a PURGE or CLEAR meets a full ladder
  for (const Cost &cost : COSTS) {
    fill_ladders(bench, first, count);
    std::vector<Op> ops;
    for (int k = 0; k < 24; k++) {
      Op op;
      op.kind = cost.kind;
      op.origin = cost.origin;
      op.instrument = cost.kind == PURGE || cost.kind == CLEAR ? first + k % count : first + k % 3;
      op.venue = 0;
      if (cost.kind == UPDATE) {
        op.venue = k % 4;
        op.price = 30000 + (uint32_t)(k % 9) * 7;
        op.old_qty = 1000;
        op.new_qty = k % 5 == 0 ? 0 : 1200 + (uint32_t)k;
      }
      if (cost.kind == CORRECT) {
        op.slot = k % SLOTS;
        op.generation = bench.model.ladder(op.instrument).generation[op.slot];
        op.amount = k % 2 ? 25 : -25;
      }
      ops.push_back(op);
    }
    check_stream(bench, ops, false);
  }

  // A READ of the ladder just purged, then a PURGE of the next full ladder
  for (int origin : {PURGE_EARLY, PURGE_LAST}) {
    fill_ladders(bench, first, count);
    std::vector<Op> ops;
    for (int k = 0; k < count; k++) {
      Op purge;
      purge.kind = PURGE;
      purge.origin = origin;
      purge.instrument = first + k;
      ops.push_back(purge);

      Op read;
      read.kind = READ;
      read.origin = READ_REFRESH;
      read.instrument = first + k;
      ops.push_back(read);
    }
    check_stream(bench, ops, true);
  }
}

// ============================================================================
// Generation wrap
// ============================================================================

static Op level_op(int instrument, uint32_t price, uint32_t old_qty, uint32_t new_qty) {
  Op op;
  op.kind = UPDATE;
  op.instrument = instrument;
  op.price = price;
  op.old_qty = old_qty;
  op.new_qty = new_qty;
  return op;
}

static Op correct_op(int instrument, int slot, int generation, int epoch, uint32_t stamp, int32_t amount) {
  Op op;
  op.kind = CORRECT;
  op.instrument = instrument;
  op.slot = slot;
  op.generation = generation & 15;
  op.epoch = epoch & 15;
  op.stamp = stamp & STAMP_MASK;
  op.amount = amount;
  return op;
}

// Deletes the one-venue level at price and inserts the next price into the
// freed slot, which bumps that slot's generation once per round
static uint32_t churn(Bench &bench, int instrument, uint32_t price, int rounds) {
  for (int round = 0; round < rounds; round++) {
    bench.submit(level_op(instrument, price, 100, 0));
    bench.submit(level_op(instrument, price + 1, 0, 100));
    price++;
  }
  bench.run_until_idle(400000);
  return price;
}

// A CORRECT is checked against the model for its outcome, and the beats and
// counters show whether the RTL agreed: an unsure CORRECT that were applied
// would change a rank 0 level and give a beat the model does not expect.
static void expect_outcome(Bench &bench, const Op &op, const char *want, const char *step) {
  uint32_t stale = bench.model.stale;
  uint32_t unsure = bench.model.unsure;
  uint32_t applied = bench.model.cases["correct applied"];
  bench.submit(op);
  bench.run_until_idle(100000);

  const char *got = bench.model.stale != stale     ? "stale"
                    : bench.model.unsure != unsure ? "unsure"
                    : bench.model.cases["correct applied"] != applied ? "applied" : "nothing";
  if (std::string(got) != want) bench.fail(std::string(step) + ": model gives " + got + ", expected " + want);

  auto *top = bench.top();
  if (top->correct_unsure_count != bench.model.unsure || bench.unsure_pulses != bench.model.unsure)
    bench.fail(std::string(step) + ": correct_unsure_count " + std::to_string(top->correct_unsure_count) +
               " and " + std::to_string(bench.unsure_pulses) + " recovery pulses, model " +
               std::to_string(bench.model.unsure));
  if (top->correct_stale_count != bench.model.stale)
    bench.fail(std::string(step) + ": correct_stale_count " + std::to_string(top->correct_stale_count) +
               ", model " + std::to_string(bench.model.stale));
  printf("  wrap %-34s %s\n", step, got);
}

static void check_wrap(Bench &bench) {
  bench.comp_ready_rate = 1.0;
  bench.sreq_ready_rate = 1.0;
  const int target = 450;
  const int other = 451;

  // Level A in slot 0; its request carries the slot's generation and epoch
  // and the wrap count before it
  bench.run_until_idle(100000);
  uint32_t stamp = bench.model.wrap_count;
  bench.submit(level_op(target, 7000, 0, 100));
  bench.run_until_idle(100000);
  int generation = bench.model.ladder(target).generation[0];
  int epoch = bench.model.ladder(target).epoch[0];

  // Sixteen reuses bring the generation back round and raise the epoch once
  uint32_t price = churn(bench, target, 7000, 16);
  const Ladder &ladder = bench.model.ladder(target);
  if (!ladder.slot[0].valid || ladder.generation[0] != generation || ladder.epoch[0] != ((epoch + 1) & 15))
    bench.fail("wrap setup: slot 0 not back at its generation with the epoch raised");
  printf("  wrap setup: slot 0 at generation %d after 16 reuses, epoch %d to %d, price %u\n", generation, epoch,
         ladder.epoch[0], price);

  expect_outcome(bench, correct_op(target, 0, generation, epoch, stamp, 55), "unsure",
                 "CORRECT of level A after the wrap");
  expect_outcome(bench, correct_op(target, 0, generation, epoch + 1, bench.model.wrap_count, 55), "applied",
                 "CORRECT of the new level");
  expect_outcome(bench, correct_op(target, 0, generation + 3, epoch + 1, bench.model.wrap_count, 55), "stale",
                 "CORRECT with an old generation");

  // Sixteen wraps of another ladder age a CORRECT without touching its slot
  bench.submit(level_op(other, 9000, 0, 100));
  bench.run_until_idle(100000);
  uint32_t before = bench.model.wrap_count;
  churn(bench, other, 9000, 256);
  if (((bench.model.wrap_count - before) & STAMP_MASK) != WRAP_LIMIT)
    bench.fail("wrap setup: 256 reuses of one slot did not give 16 wraps");
  expect_outcome(bench, correct_op(target, 0, generation, epoch + 1, before + 1, -20), "applied",
                 "CORRECT 15 wraps old");
  expect_outcome(bench, correct_op(target, 0, generation, epoch + 1, before, -20), "unsure",
                 "CORRECT 16 wraps old");
}

// ============================================================================
// Main
// ============================================================================

static int run_side(int side, uint32_t seed, int ops, const std::set<std::string> &listed) {
  Bench bench(side, seed);
  bench.listed = listed;
  printf("side %d seed %u\n", side, seed);

  bench.reset(16);

  // Single ladder and spread rates
  check_rate(bench, {100}, 7, "single ladder");
  check_rate(bench, {200, 201, 202, 203, 204, 205, 206, 207}, 7, "eight ladders");
  check_occupancy(bench);
  check_wrap(bench);

  // Random ops on a few ladders, with a reset in the middle
  bench.comp_ready_rate = 0.7;
  bench.sreq_ready_rate = 0.7;
  for (int round = 0; round < 2; round++) {
    for (int k = 0; k < ops / 2; k++) {
      bench.submit_random();
      if (k % 64 == 63) {
        bench.run_until_idle(2000000);
        bench.comp_ready_rate = 0.4 + 0.6 * (double)bench.uniform(100) / 100.0;
        bench.sreq_ready_rate = 0.4 + 0.6 * (double)bench.uniform(100) / 100.0;
      }
    }
    bench.run_until_idle(2000000);
    if (round == 0) {
      for (int k = 0; k < 40; k++) bench.submit_random();
      for (int k = 0; k < 30; k++) bench.step();
      bench.queue_.clear();
      bench.reset(16);
    }
  }

  // Counters
  auto *top = bench.top();
  if (top->depth_drop_count != bench.model.depth_drops)
    bench.fail("depth_drop_count " + std::to_string(top->depth_drop_count) + " expected " +
               std::to_string(bench.model.depth_drops));
  if (top->correct_stale_count != bench.model.stale)
    bench.fail("correct_stale_count " + std::to_string(top->correct_stale_count) + " expected " +
               std::to_string(bench.model.stale));
  if (top->correct_unsure_count != bench.model.unsure || bench.unsure_pulses != bench.model.unsure)
    bench.fail("correct_unsure_count " + std::to_string(top->correct_unsure_count) + " and " +
               std::to_string(bench.unsure_pulses) + " recovery pulses, expected " +
               std::to_string(bench.model.unsure));
  for (auto &entry : bench.model.cases) printf("  %-26s %u\n", entry.first.c_str(), entry.second);
  printf("  %llu cycles, %u ops, %u depth drops, %u stale and %u unsure corrections, %u wraps, %d failures, "
         "%d listed misses\n",
         (unsigned long long)bench.cycle, bench.next_seq, bench.model.depth_drops, bench.model.stale,
         bench.model.unsure, bench.model.wrap_count, bench.failures, bench.misses);
  return bench.failures;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  int side = 0;
  uint32_t seed = 1;
  int ops = 20000;
  std::set<std::string> listed;
  for (int k = 1; k < argc; k++) {
    std::string argument = argv[k];
    if (argument.rfind("+side=", 0) == 0) side = std::atoi(argument.c_str() + 6);
    if (argument.rfind("+seed=", 0) == 0) seed = (uint32_t)std::strtoul(argument.c_str() + 6, nullptr, 10);
    if (argument.rfind("+ops=", 0) == 0) ops = std::atoi(argument.c_str() + 5);
    if (argument.rfind("+listed=", 0) == 0) {
      std::stringstream names(argument.substr(8));
      for (std::string name; std::getline(names, name, ',');)
        if (!name.empty()) listed.insert(name);
    }
  }

  // Line buffered, so that a log keeps the order of stdout and stderr
  setvbuf(stdout, nullptr, _IOLBF, 0);
  int failures = run_side(side, seed, ops, listed);
  printf("%s\n", failures ? "FAIL" : "PASS");
  return failures ? 1 : 0;
}
