// ============================================================================
// delta_bench.cpp
// Delta unit testbench: surroundings, models and checks
// ============================================================================

#include "delta_bench.hpp"

#include <algorithm>
#include <cstdio>
#include <sstream>

namespace {

const int PRINT_LIMIT = 6;

// Cycles from a beat's acceptance to its release, input register, buffer and
// head register included
const uint64_t RELEASE_SLACK = 4;

int ladder(int instrument, int side) { return instrument * 2 + side; }

PubDelta published(const Beat &beat) {
  PubDelta delta;
  delta.kind       = DELTA_LEVEL;
  delta.side       = beat.side;
  delta.map        = beat.map;
  delta.instrument = beat.instrument;
  delta.price      = beat.price;
  delta.quantity   = beat.quantity < 0 ? 0 : static_cast<uint32_t>(beat.quantity);
  return delta;
}

PubDelta clear_delta(int instrument, int side) {
  PubDelta delta;
  delta.kind       = DELTA_CLEAR;
  delta.side       = side;
  delta.instrument = instrument;
  return delta;
}

std::vector<Level> top_of(const std::vector<Level> &levels) {
  return std::vector<Level>(levels.begin(), levels.begin() + std::min<size_t>(TOP, levels.size()));
}

bool same_top(const std::vector<Level> &a, const std::vector<Level> &b) {
  if (a.size() != b.size()) return false;
  for (size_t k = 0; k < a.size(); k++)
    if (a[k].price != b[k].price || a[k].quantity != b[k].quantity || a[k].map != b[k].map)
      return false;
  return true;
}

}  // namespace

// ============================================================================
// Text
// ============================================================================

std::string text(const Beat &beat) {
  char line[200];
  std::snprintf(line, sizeof line,
                "kind %d seq %u side %d instrument %d origin %d last %d changed %d valid %d price %u qty %d map %02x",
                beat.kind, beat.seq, beat.side, beat.instrument, beat.origin, beat.last,
                beat.changed, beat.level_valid, beat.price, beat.quantity, beat.map);
  return line;
}

std::string text(const PubDelta &delta) {
  char line[160];
  std::snprintf(line, sizeof line, "%s side %d instrument %d price %u qty %u map %02x%s",
                delta.kind == DELTA_LEVEL ? "LEVEL" : delta.kind == DELTA_CLEAR ? "CLEAR" : "kind?",
                delta.side, delta.instrument, delta.price, delta.quantity, delta.map,
                delta.reserved ? " reserved set" : "");
  return line;
}

std::string text(const View &view) {
  std::ostringstream out;
  out << "{";
  for (size_t k = 0; k < view.size(); k++)
    out << (k ? " " : "") << view[k].price << ":" << view[k].quantity << ":" << std::hex
        << int(view[k].map) << std::dec;
  out << "}";
  return out.str();
}

const char *check_name(int check) {
  static const char *names[CHECK_COUNT] = {
    "book", "order", "stall", "rate", "live", "refresh", "contiguous", "made",
    "one_refresh", "early", "move", "port", "room", "fill", "trace", "format", "host",
    "counter", "quiet", "scenario"
  };
  return names[check];
}

// ============================================================================
// Construction
// ============================================================================

Bench::Bench(const std::string &scenario, uint64_t seed, const std::string &plant,
             int traced)
    : scenario_(scenario), traced_(traced), device_(make_device(plant)),
      random_(seed) {
  ladders_.resize(INSTRUMENTS * 2);
  books_.resize(2 * INSTRUMENTS * 2);
  tracks_.resize(2 * INSTRUMENTS);
  candidates_.resize(INSTRUMENTS);
  epochs_.push_back({0, 0});
  for (int i = 0; i < INSTRUMENTS; i++) {
    table_[i] = i & 1;
    owner_[i] = i & 1;
  }
  sweep_.pending.assign(INSTRUMENTS, 0);
}

Bench::~Bench() = default;

void Bench::fail(int check, const std::string &message) {
  failures_[check]++;
  if (printed_[check]++ < PRINT_LIMIT)
    std::printf("ERROR %s %s cycle %llu: %s\n", scenario_.c_str(), check_name(check),
                static_cast<unsigned long long>(cycle_), message.c_str());
}

// One instrument's requests, pairs, moves and deltas, for a failure report
void Bench::trace(int instrument, const std::string &line) {
  if (instrument == traced_)
    std::printf("TRACE %llu instrument %d: %s\n", static_cast<unsigned long long>(cycle_), instrument,
                line.c_str());
}

void Bench::note(const std::string &line) {
  std::printf("%s: %s\n", scenario_.c_str(), line.c_str());
}

int Bench::failures() const {
  int total = 0;
  for (int check = 0; check < CHECK_COUNT; check++) total += failures_[check];
  return total;
}

// ============================================================================
// Ladder model
// ============================================================================

View Bench::view(int instrument, int side) const {
  View out;
  const auto &levels = ladders_[ladder(instrument, side)].levels;
  for (size_t rank = 0; rank < levels.size() && rank < TOP; rank++)
    if (levels[rank].quantity > 0)
      out.push_back({levels[rank].price, static_cast<uint32_t>(levels[rank].quantity), levels[rank].map});
  std::sort(out.begin(), out.end(),
            [](const ViewLevel &a, const ViewLevel &b) { return a.price < b.price; });
  return out;
}

void Bench::record(int instrument, int side, uint64_t seq) {
  auto &history = ladders_[ladder(instrument, side)].history;
  View now = view(instrument, side);
  if (!history.empty() && history.back().second == now) return;
  history.push_back({seq, now});
}

View Bench::view_at(int instrument, int side, uint64_t seq) const {
  const auto &history = ladders_[ladder(instrument, side)].history;
  auto it = std::upper_bound(history.begin(), history.end(), seq,
                             [](uint64_t value, const std::pair<uint64_t, View> &entry) {
                               return value < entry.first;
                             });
  if (it == history.begin()) return View();
  return std::prev(it)->second;
}

View Bench::book_view(int port, int instrument, int side) const {
  View out;
  for (const auto &entry : books_[(port * INSTRUMENTS + instrument) * 2 + side].levels)
    out.push_back({entry.first, entry.second.first, entry.second.second});
  return out;
}

int Bench::level_count(int instrument, int side) const {
  return static_cast<int>(ladders_[ladder(instrument, side)].levels.size());
}

uint32_t Bench::price_between(int side, const std::vector<Level> &levels, int rank, bool &ok) {
  std::uniform_int_distribution<uint32_t> step(1, 8);
  int n = static_cast<int>(levels.size());
  ok = true;
  if (n == 0) return 500000 + step(random_);
  if (rank == 0) return side == 0 ? levels[0].price + step(random_) : levels[0].price - step(random_);
  if (rank == n)
    return side == 0 ? levels[n - 1].price - step(random_) : levels[n - 1].price + step(random_);
  uint32_t a = levels[rank - 1].price, b = levels[rank].price;
  uint32_t low = std::min(a, b), high = std::max(a, b);
  if (high - low < 2) {
    ok = false;
    return 0;
  }
  return std::uniform_int_distribution<uint32_t>(low + 1, high - 1)(random_);
}

void Bench::populate(const std::vector<int> &instruments, int count) {
  std::uniform_int_distribution<int32_t> quantity(1, 1000000);
  std::uniform_int_distribution<int> map(1, 63);
  for (int instrument : instruments) {
    for (int side = 0; side < 2; side++) {
      auto &levels = ladders_[ladder(instrument, side)].levels;
      levels.clear();
      for (int k = 0; k < count; k++) {
        uint32_t price = side == 0 ? 500000 - 16 * k : 500000 + 16 + 16 * k;
        levels.push_back({price, quantity(random_), static_cast<uint8_t>(map(random_))});
      }
      record(instrument, side, next_seq_);
      for (int port = 0; port < 2; port++) {
        auto &book = books_[(port * INSTRUMENTS + instrument) * 2 + side].levels;
        book.clear();
        if (port != owner_[instrument]) continue;
        for (const auto &level : view(instrument, side))
          book[level.price] = {level.quantity, level.map};
      }
    }
  }
}

// UPDATE and CORRECT: the levels change and the deltas of the top-ten table
void Bench::update_levels(Op &op, int action, int rank, bool correct, bool negative) {
  auto &levels = ladders_[ladder(op.instrument, op.side)].levels;
  int n = static_cast<int>(levels.size());
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  std::uniform_int_distribution<int32_t> quantity(1, 1000000);
  std::uniform_int_distribution<int> map(1, 63);
  std::vector<Beat> deltas;

  auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); };
  auto beat_of = [&](const Level &level, bool removal) {
    Beat beat;
    beat.level_valid = true;
    beat.price       = level.price;
    beat.quantity    = removal ? 0 : level.quantity;
    beat.map         = removal ? 0 : level.map;
    return beat;
  };

  // Action and rank
  if (correct) action = 0;
  if (action < 0) {
    double u = unit(random_);
    if (n < 4) action = 1;
    else if (n >= 16) action = u < 0.5 ? 2 : 0;
    else action = u < 0.1 ? 1 : u < 0.2 ? 2 : 0;
  }
  if (action == 0 && n == 0) action = 1;
  if (action == 2 && n == 0) action = 3;
  if (rank < 0 && action != 3) {
    bool top = unit(random_) < traffic.top_share;
    if (traffic.quiet_below) top = false;
    int limit = action == 1 ? n : n - 1;
    if (top || n <= TOP) rank = pick(0, std::min(limit, action == 1 ? TOP : TOP - 1));
    else rank = pick(TOP, limit);
  }
  if (rank > (action == 1 ? n : n - 1)) rank = action == 1 ? n : n - 1;

  if (action == 1) {
    bool ok = false;
    uint32_t price = price_between(op.side, levels, rank, ok);
    if (!ok) {
      action = n > 0 ? 0 : 3;
    } else {
      Level level{price, quantity(random_), static_cast<uint8_t>(map(random_))};
      levels.insert(levels.begin() + rank, level);
      if (rank < TOP) {
        deltas.push_back(beat_of(level, false));
        if (n >= TOP) deltas.push_back(beat_of(levels[TOP], true));
      }
    }
  }

  if (action == 2) {
    Level gone = levels[rank];
    levels.erase(levels.begin() + rank);
    if (rank < TOP) {
      deltas.push_back(beat_of(gone, true));
      if (levels.size() >= TOP) deltas.push_back(beat_of(levels[TOP - 1], false));
    }
  }

  if (action == 0) {
    Level &level = levels[rank];
    Level before = level;
    if (correct) {
      if (negative) level.quantity = -pick(1, 500);
      else if (level.quantity <= 0) level.quantity = pick(1, 1000);
      else level.quantity += pick(-level.quantity + 1, 1000);
    } else {
      level.quantity = quantity(random_);
      level.map      = static_cast<uint8_t>(map(random_));
    }
    if (level.quantity == 0) level.quantity = 1;
    uint32_t old_shown = before.quantity > 0 ? before.quantity : 0;
    uint32_t new_shown = level.quantity > 0 ? level.quantity : 0;
    bool seen = old_shown != new_shown || (new_shown > 0 && before.map != level.map);
    if (rank < TOP && seen) deltas.push_back(beat_of(level, false));
  }

  // Beats
  for (auto &beat : deltas) {
    beat.kind       = op.kind;
    beat.seq        = static_cast<uint16_t>(op.seq);
    beat.side       = op.side;
    beat.instrument = op.instrument;
    beat.last       = false;
    op.beats.push_back(beat);
    op.deltas.push_back(published(beat));
    if (beat.quantity < 0) op.negative = true;
  }
  if (op.beats.empty()) {
    Beat beat;
    beat.kind       = op.kind;
    beat.seq        = static_cast<uint16_t>(op.seq);
    beat.side       = op.side;
    beat.instrument = op.instrument;
    op.beats.push_back(beat);
  }
  op.beats.back().last = true;
}

// PURGE: a venue leaves some levels, so some are deleted and some shrink
bool Bench::mutate_side(int instrument, int side) {
  auto &levels = ladders_[ladder(instrument, side)].levels;
  std::vector<Level> before = top_of(levels);
  std::uniform_int_distribution<int> count(1, 3);
  int changes = count(random_);
  for (int k = 0; k < changes && !levels.empty(); k++) {
    int limit = std::min<int>(levels.size(), TOP + 2) - 1;
    int rank = std::uniform_int_distribution<int>(0, limit)(random_);
    if (random_() & 1) {
      levels.erase(levels.begin() + rank);
    } else {
      Level &level = levels[rank];
      level.map &= ~(1u << (random_() % 6));
      if (level.map == 0 || level.quantity <= 1) {
        levels.erase(levels.begin() + rank);
      } else {
        level.quantity -= std::uniform_int_distribution<int32_t>(1, level.quantity - 1)(random_);
      }
    }
  }
  return !same_top(before, top_of(levels));
}

std::vector<PubDelta> Bench::refresh_side(int instrument, int side) const {
  std::vector<PubDelta> out;
  out.push_back(clear_delta(instrument, side));
  const auto &levels = ladders_[ladder(instrument, side)].levels;
  for (size_t rank = 0; rank < levels.size() && rank < TOP; rank++) {
    Beat beat;
    beat.side       = side;
    beat.instrument = instrument;
    beat.price      = levels[rank].price;
    beat.quantity   = levels[rank].quantity;
    beat.map        = levels[rank].map;
    out.push_back(published(beat));
  }
  return out;
}

std::vector<Beat> Bench::ten_beats(const Op &op, bool changed) const {
  std::vector<Beat> beats;
  const auto &levels = ladders_[ladder(op.instrument, op.side)].levels;
  for (int rank = 0; rank < TOP; rank++) {
    Beat beat;
    beat.kind       = op.kind;
    beat.seq        = static_cast<uint16_t>(op.seq);
    beat.side       = op.side;
    beat.instrument = op.instrument;
    beat.origin     = op.origin;
    beat.last       = rank == TOP - 1;
    beat.changed    = changed;
    if (rank < static_cast<int>(levels.size())) {
      beat.level_valid = true;
      beat.price       = levels[rank].price;
      beat.quantity    = levels[rank].quantity;
      beat.map         = levels[rank].map;
    }
    beats.push_back(beat);
  }
  return beats;
}

// ============================================================================
// Merge and engines
// ============================================================================

size_t Bench::index_of(uint64_t seq) const {
  for (size_t k = epochs_.size(); k-- > 0;)
    if (seq >= epochs_[k].first) return epochs_[k].second + (seq - epochs_[k].first);
  return ops_.size();
}

const Op *Bench::op_at(uint64_t seq) const {
  size_t index = index_of(seq);
  if (index >= ops_.size() || ops_[index].seq != seq) return nullptr;
  return &ops_[index];
}

Op &Bench::new_op(uint8_t kind, int instrument, int side, uint8_t origin) {
  ops_.emplace_back();
  Op &op = ops_.back();
  op.seq         = next_seq_++;
  op.kind        = kind;
  op.instrument  = instrument;
  op.side        = side;
  op.origin      = origin;
  op.issue_cycle = cycle_;
  return op;
}

// Into the engine of its side, after the pipeline and the engine loop
void Bench::finish_op(Op &op) {
  std::uniform_int_distribution<int> latency(latency_min, latency_max);
  int e = op.side;
  bool long_op = op.kind == OP_READ || op.kind == OP_PURGE || op.kind == OP_CLEAR;
  uint64_t ready = std::max(cycle_ + 1 + latency(random_), engine_free_[e]);
  engine_free_[e] = ready + (long_op ? engine_gap_long : engine_gap_short);
  engine_[e].push_back({ops_.size() - 1, 0, ready});

  bool visible = ((op.kind == OP_UPDATE || op.kind == OP_CORRECT) && !op.deltas.empty()) ||
                 ((op.kind == OP_READ && op.origin == READ_REFRESH) || op.kind == OP_PURGE ||
                  op.kind == OP_CLEAR);
  if (visible) candidates_[op.instrument].push_back(op.seq);
  if (op.kind == OP_READ && op.origin == READ_HOST)
    for (const auto &beat : op.beats) host_expect_.push_back(beat);
  for (const auto &beat : op.beats)
    if (beat.level_valid && beat.quantity < 0) negative_beats++;
}

void Bench::issue_spec(const Spec &spec) {
  Op &op = new_op(spec.kind, spec.instrument, spec.side, spec.origin);
  if (spec.kind == OP_UPDATE || spec.kind == OP_CORRECT) {
    update_levels(op, spec.action, spec.rank, spec.kind == OP_CORRECT, spec.negative);
    record(op.instrument, op.side, op.seq);
  } else if (spec.kind == OP_READ) {
    op.beats = ten_beats(op, false);
  } else {
    Beat beat;
    beat.kind       = OP_FENCE;
    beat.seq        = static_cast<uint16_t>(op.seq);
    beat.side       = op.side;
    beat.instrument = op.instrument;
    op.beats.push_back(beat);
  }
  finish_op(op);
}

void Bench::issue_pair(uint8_t kind, uint8_t origin, int instrument) {
  for (int side = 0; side < 2; side++) {
    Op &op = new_op(kind, instrument, side, origin);
    bool changed = false;
    if (kind == OP_CLEAR) {
      changed = !ladders_[ladder(instrument, side)].levels.empty();
      ladders_[ladder(instrument, side)].levels.clear();
    } else if (kind == OP_PURGE) {
      double share = origin == PURGE_EARLY ? early_change : purge_change;
      if (std::uniform_real_distribution<double>(0, 1)(random_) < share)
        changed = mutate_side(instrument, side);
    }
    record(instrument, side, op.seq);
    op.changed = changed;
    op.beats   = ten_beats(op, changed);
    op.refresh = refresh_side(instrument, side);
    finish_op(op);
  }
}

void Bench::issue_update(int instrument, int side, int action, int rank) {
  Spec spec;
  spec.kind = OP_UPDATE;
  spec.instrument = instrument;
  spec.side = side;
  spec.action = action;
  spec.rank = rank;
  merge_queue_.push_back(spec);
}

void Bench::issue_correct(int instrument, int side, bool negative) {
  Spec spec;
  spec.kind = OP_CORRECT;
  spec.instrument = instrument;
  spec.side = side;
  spec.negative = negative;
  merge_queue_.push_back(spec);
}

void Bench::issue_host_read(int instrument, int side) {
  Spec spec;
  spec.kind = OP_READ;
  spec.origin = READ_HOST;
  spec.instrument = instrument;
  spec.side = side;
  merge_queue_.push_back(spec);
}

void Bench::issue_fence(int side) {
  Spec spec;
  spec.kind = OP_FENCE;
  spec.side = side;
  spec.instrument = 7;
  merge_queue_.push_back(spec);
}

bool Bench::engines_idle() const {
  return engine_[0].empty() && engine_[1].empty() && refresh_pairs_.empty() && merge_queue_.empty();
}

// One issue per cycle: refresh READ pairs, then the sweep, then queued ops,
// then the traffic generator
void Bench::merge_step() {
  if (!refresh_pairs_.empty() && refresh_pairs_.front().first <= cycle_) {
    int instrument = refresh_pairs_.front().second;
    refresh_pairs_.pop_front();
    issue_pair(OP_READ, READ_REFRESH, instrument);
    return;
  }
  if ((sweep_.active || sweep_.clearing) && !sweep_hold) {
    size_t before = ops_.size();
    sweep_step();
    if (ops_.size() != before) return;
  }
  if (!merge_queue_.empty()) {
    Spec spec = merge_queue_.front();
    merge_queue_.pop_front();
    issue_spec(spec);
    return;
  }
  traffic_step();
}

void Bench::traffic_step() {
  if (traffic.rate <= 0) {
    credit_ = 0;
    return;
  }
  credit_ += traffic.rate;
  if (credit_ < 1.0) return;
  credit_ -= 1.0;

  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Spec spec;
  if (traffic.hot >= 0 && unit(random_) < traffic.hot_share) {
    spec.instrument = traffic.hot;
    spec.side = traffic.hot_side >= 0 ? traffic.hot_side : static_cast<int>(random_() & 1);
  } else if (!traffic.pool.empty()) {
    spec.instrument = traffic.pool[random_() % traffic.pool.size()];
    spec.side = random_() & 1;
  } else {
    spec.instrument = random_() % INSTRUMENTS;
    spec.side = random_() & 1;
  }

  double u = unit(random_);
  if (u < traffic.fence_share) {
    spec.kind = OP_FENCE;
    spec.instrument = 7;
  } else if (u < traffic.fence_share + traffic.host_share) {
    spec.kind = OP_READ;
    spec.origin = READ_HOST;
  } else if (u < traffic.fence_share + traffic.host_share + traffic.correct_share) {
    spec.kind = OP_CORRECT;
    spec.negative = unit(random_) < 0.4;
  } else {
    spec.kind = OP_UPDATE;
    if (traffic.quiet_below) spec.action = level_count(spec.instrument, spec.side) > TOP ? 0 : 3;
  }
  issue_spec(spec);
}

// ============================================================================
// Sweeps
// ============================================================================

// Instruments in an order that alternates between the ports
void Bench::sweep_order() {
  sweep_.table = table_;
  sweep_.order.clear();
  std::vector<int> lists[2];
  for (int i = 0; i < INSTRUMENTS; i++) lists[table_[i]].push_back(i);
  size_t next[2] = {0, 0};
  for (int turn = 0; next[0] < lists[0].size() || next[1] < lists[1].size(); turn ^= 1) {
    int port = next[turn] < lists[turn].size() ? turn : 1 - turn;
    sweep_.order.push_back(lists[port][next[port]++]);
  }
  sweep_.cursor = 0;
}

void Bench::start_sweep(int venue) {
  if (!sweep_.active) {
    sweep_.active = true;
    sweep_order();
  }
  for (int i = 0; i < INSTRUMENTS; i++) {
    if (sweep_.pending[i] == 0) sweep_.remaining++;
    sweep_.pending[i] |= 1u << venue;
  }
  sweep_.start_pulse = true;
}

void Bench::clear_sweep() {
  sweep_.clearing = true;
  sweep_order();
  std::fill(sweep_.pending.begin(), sweep_.pending.end(), 1);
  sweep_.remaining = INSTRUMENTS;
  run_until([&] { return !sweep_.clearing; }, 400000, "CLEAR sweep after reset");
}

void Bench::sweep_step() {
  if (sweep_.remaining == 0) {
    for (int port = 0; port < 2; port++)
      if (sweep_.has_last[port] && !ops_[sweep_.last_op[port]].accepted) return;
    if (sweep_.active) sweep_end_cycle = cycle_;
    sweep_.active = false;
    sweep_.clearing = false;
    sweep_.has_last[0] = sweep_.has_last[1] = false;
    return;
  }

  // Skip visited instruments, a few per cycle
  for (int k = 0; k < 8 && sweep_.pending[sweep_.order[sweep_.cursor]] == 0; k++)
    sweep_.cursor = (sweep_.cursor + 1) % sweep_.order.size();

  int instrument = sweep_.order[sweep_.cursor];
  if (sweep_.pending[instrument] == 0) return;
  int port = sweep_.table[instrument];

  // Paced by refresh_room, one step of a port in flight at a time
  if (sweep_.has_last[port]) {
    const Op &last = ops_[sweep_.last_op[port]];
    if (!last.accepted || cycle_ < last.accept_cycle + 2) return;
  }
  if (!pins_.refresh_room[port]) return;
  if (occupancy_[port] + REFRESH_SIZE > QUEUE_SIZE)
    fail(CHECK_ROOM, "refresh_room " + std::to_string(port) + " set with " +
                         std::to_string(occupancy_[port]) + " refresh deltas queued");

  uint8_t venues = sweep_.pending[instrument];
  sweep_.pending[instrument] = 0;
  sweep_.remaining--;
  sweep_.cursor = (sweep_.cursor + 1) % sweep_.order.size();

  if (sweep_.clearing) {
    issue_pair(OP_CLEAR, READ_REFRESH, instrument);
  } else {
    SweepGroup group;
    group.instrument = instrument;
    group.venues = venues;
    int group_index = static_cast<int>(groups.size());
    int count = __builtin_popcount(venues);
    for (int v = 0, k = 0; v < 8; v++) {
      if (!(venues & (1u << v))) continue;
      bool last = ++k == count;
      size_t first = ops_.size();
      issue_pair(OP_PURGE, last ? PURGE_LAST : PURGE_EARLY, instrument);
      ops_[first].group = ops_[first + 1].group = group_index;
      group.changed |= ops_[first].changed || ops_[first + 1].changed;
      if (last) group.last_seq = ops_[first].seq;
    }
    groups.push_back(group);
  }
  sweep_.has_last[port] = true;
  sweep_.last_op[port] = ops_.size() - 1;
}

// ============================================================================
// Port table
// ============================================================================

void Bench::move(int instrument, int port) {
  if (owner_[instrument] == port || moves_[instrument].active) {
    fail(CHECK_SCENARIO, "move of instrument " + std::to_string(instrument) + " not possible");
    return;
  }
  table_[instrument] = port;
  table_write_ = true;
  table_instrument_ = instrument;
  trace(instrument, "table write to port " + std::to_string(port));
  Move &m = moves_[instrument];
  m = Move();
  m.active = true;
  m.from = owner_[instrument];
  m.to = port;
  m.cycle = cycle_;
  tracks_[m.from * INSTRUMENTS + instrument].move_out = 1;
  step();
}

// ============================================================================
// Cycle
// ============================================================================

void Bench::drive() {
  pins_.rst = in_reset_;
  for (int e = 0; e < 2; e++) {
    pins_.comp_valid[e] = false;
    pins_.comp[e] = Beat();
    if (!engine_[e].empty() && engine_[e].front().ready <= cycle_) {
      const Pending &head = engine_[e].front();
      pins_.comp_valid[e] = true;
      pins_.comp[e] = ops_[head.op].beats[head.beat];
    }
  }
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  pins_.refresh_ready = !refresh_hold && unit(random_) < refresh_accept;
  pins_.sweep_active = sweep_.active;
  pins_.sweep_start = sweep_.start_pulse;
  pins_.port_table = table_;
  pins_.table_write = table_write_;
  pins_.table_instrument = table_instrument_;
  pins_.high_water = high_water;
  for (int p = 0; p < 2; p++) {
    pins_.tx_in_reset[p] = fifo_[p].reset_left > 0;
    pins_.pub_ready[p] = !stall[p] && fifo_[p].reset_left == 0 && fifo_[p].count < 480;
    pins_.pub_used[p] = static_cast<uint8_t>(std::min(fifo_[p].count, 255));
  }
}

void Bench::sample() {
  if (in_reset_) return;

  // Never stalled: the engine offering the lowest merge number not yet taken
  // is taken once every earlier beat could have left the order restore
  release_step();
  for (int e = 0; e < 2; e++) {
    if (!pins_.comp_valid[e]) continue;
    bool expected = engine_[e].front().op == expected_ && ideal_op_ == expected_ &&
                    ideal_time_ + RELEASE_SLACK <= cycle_;
    if (expected && !pins_.comp_ready[e]) {
      const Op &op = ops_[engine_[e].front().op];
      fail(CHECK_STALL, "engine " + std::to_string(e) + " held off with expected merge number " +
                            std::to_string(op.seq & 0xFFFF) + " (instrument " +
                            std::to_string(op.instrument) + ")");
    }
  }
  for (int e = 0; e < 2; e++)
    if (pins_.comp_valid[e] && pins_.comp_ready[e]) accept(e);

  // Refresh requests
  if (pins_.refresh_valid && pins_.refresh_ready) {
    int instrument = pins_.refresh_instrument;
    requests++;
    requests_of[instrument]++;
    trace(instrument, "refresh request");
    if (outstanding_[instrument])
      fail(CHECK_ONE_REFRESH, "refresh of instrument " + std::to_string(instrument) +
                                  " requested while one is requested or queued");
    outstanding_[instrument] = true;
    refresh_pairs_.push_back({cycle_ + 1 + random_() % 4, instrument});
  }

  // Host READ beats
  if (pins_.host_read_valid) {
    if (host_expect_.empty()) {
      fail(CHECK_HOST, "host READ beat with no host READ outstanding: " + text(pins_.host_read_beat));
    } else {
      if (!(host_expect_.front() == pins_.host_read_beat))
        fail(CHECK_HOST, "host READ beat " + text(pins_.host_read_beat) + ", expected " +
                             text(host_expect_.front()));
      host_expect_.pop_front();
    }
  }

  // Publish handoffs
  for (int p = 0; p < 2; p++) {
    bool handshake = pins_.pub_valid[p] && pins_.pub_ready[p];
    if (pins_.trace_valid[p] != handshake)
      fail(CHECK_TRACE, "trace_pub_valid " + std::to_string(p) + " is " +
                            std::to_string(pins_.trace_valid[p]) + " with handshake " +
                            std::to_string(handshake));
    if (!handshake) continue;
    if (pins_.trace_delta[p] != pins_.pub_delta[p])
      fail(CHECK_TRACE, "trace delta " + text(pins_.trace_delta[p]) + " differs from " +
                            text(pins_.pub_delta[p]));
    if (pins_.pub_used[p] >= FILL_LIMIT) {
      counts[p].fill_over++;
      fail(CHECK_FILL, "delta written to publish FIFO " + std::to_string(p) + " holding " +
                           std::to_string(pins_.pub_used[p]));
    }
    counts[p].handoffs++;
    fifo_[p].count++;
    handoff(p, pins_.pub_delta[p], pins_.trace_seq[p]);
  }
}

// Release of every fully taken op in merge order, at most one beat a cycle
void Bench::release_step() {
  for (; ideal_op_ < expected_; ideal_op_++) {
    Op &op = ops_[ideal_op_];
    for (uint64_t taken : op.accepted_at) ideal_time_ = std::max(ideal_time_ + 1, taken + 1);
    op.release_cycle = ideal_time_;
  }
}

void Bench::accept(int e) {
  Pending &head = engine_[e].front();
  beats_accepted++;
  ops_[head.op].accepted_at.push_back(cycle_);
  if (++head.beat < ops_[head.op].beats.size()) return;
  Op &op = ops_[head.op];
  engine_[e].pop_front();
  op.accepted = true;
  op.accept_cycle = cycle_;
  while (expected_ < ops_.size() && ops_[expected_].accepted) expected_++;
  on_accepted(op);
}

void Bench::on_accepted(Op &op) {
  bool pair_op = (op.kind == OP_READ && op.origin == READ_REFRESH) || op.kind == OP_PURGE ||
                 op.kind == OP_CLEAR;
  if (!pair_op || op.side != 1) return;
  Op &bid = ops_[index_of(op.seq - 1)];
  trace(op.instrument, "pair " + std::to_string(bid.seq & 0xFFFF) + " kind " + std::to_string(op.kind) +
                           " origin " + std::to_string(op.origin) + " taken");
  if (op.kind == OP_PURGE && op.origin == PURGE_EARLY) return;

  // A PURGE_LAST pair that finds a refresh of its instrument still queued
  // may mark it instead, so only one refresh is queued at a time
  bool certain = op.kind != OP_PURGE;
  if (op.kind == OP_PURGE && op.group >= 0)
    certain = groups[op.group].changed && !outstanding_[op.instrument];
  if (!certain) return;
  required_[bid.seq] = op.instrument;
  outstanding_[op.instrument] = true;
  occupancy_[owner_[op.instrument]] += bid.refresh.size() + op.refresh.size();
  bid.counted = true;
}

void Bench::advance() {
  device_->clock(pins_);
  cycle_++;
  sweep_.start_pulse = false;
  table_write_ = false;
  for (int p = 0; p < 2; p++) {
    if (fifo_[p].reset_left > 0) fifo_[p].reset_left--;
    fifo_step(p);
  }
  if (!in_reset_) merge_step();
}

void Bench::step() {
  drive();
  device_->settle(pins_);
  sample();
  advance();
}

void Bench::run(uint64_t cycles) {
  for (uint64_t k = 0; k < cycles; k++) step();
}

bool Bench::run_until(const std::function<bool()> &done, uint64_t limit, const std::string &what) {
  for (uint64_t k = 0; k < limit; k++) {
    if (done()) return true;
    step();
  }
  if (done()) return true;
  fail(CHECK_SCENARIO, what + " not reached within " + std::to_string(limit) + " cycles");
  return false;
}

// ============================================================================
// Publish FIFO and wire
// ============================================================================

// A frame of n deltas takes 62 + 10 n bytes and 12 of gap, 0.75 clk_eng
// cycles a byte. Its deltas leave the FIFO as the framer reaches them.
void Bench::fifo_step(int port) {
  Fifo &f = fifo_[port];
  double now = static_cast<double>(cycle_);
  if (instant_drain) {
    f.count = 0;
    f.removals.clear();
    f.frame = false;
    return;
  }
  while (!f.removals.empty() && f.removals.front() <= now) {
    f.removals.pop_front();
    if (f.count > 0) f.count--;
  }
  if (f.frame && now >= f.frame_end) f.frame = false;
  int waiting = f.count - static_cast<int>(f.removals.size());
  if (!f.frame && waiting > 0 && now >= f.gap_end && f.reset_left == 0) {
    int n = std::min(waiting, 20);
    for (int k = 0; k < n; k++) f.removals.push_back(now + 0.75 * (58 + 10 * (k + 1)));
    f.frame = true;
    f.frame_end = now + 0.75 * (62 + 10 * n);
    f.gap_end = f.frame_end + 9;
  }
}

void Bench::tx_reset(int port, int cycles) {
  Fifo &f = fifo_[port];
  f.count = 0;
  f.removals.clear();
  f.frame = false;
  f.reset_left = cycles;
  for (int i = 0; i < INSTRUMENTS; i++) {
    Track &t = tracks_[port * INSTRUMENTS + i];
    if (owner_[i] == port) t.stale = true;
    t.open = false;
  }
  // A refresh cut by the reset may still finish, but its first part is lost
  lost_refresh_[port] = run_[port].active;
}

// ============================================================================
// Published stream
// ============================================================================

void Bench::apply(int port, const PubDelta &delta) {
  auto &book = books_[(port * INSTRUMENTS + delta.instrument) * 2 + delta.side].levels;
  tracks_[port * INSTRUMENTS + delta.instrument].used = true;
  if (delta.kind == DELTA_CLEAR) book.clear();
  else if (delta.quantity == 0) book.erase(delta.price);
  else book[delta.price] = {delta.quantity, delta.map};
}

bool Bench::find(int port, int instrument, uint16_t seq16, size_t &index, std::string &why) {
  const auto &list = candidates_[instrument];
  Track &t = tracks_[port * INSTRUMENTS + instrument];
  for (size_t k = t.candidate; k < list.size(); k++) {
    if ((list[k] & 0xFFFF) != seq16) continue;
    t.candidate = k;
    index = index_of(list[k]);
    return true;
  }
  for (size_t k = std::min(t.candidate, list.size()); k-- > 0;) {
    if ((list[k] & 0xFFFF) != seq16) continue;
    why = "merge number " + std::to_string(seq16) + " of instrument " + std::to_string(instrument) +
          " after " + std::to_string(t.last_seq & 0xFFFF) + " (backwards)";
    return false;
  }
  why = "merge number " + std::to_string(seq16) + " is no op of instrument " +
        std::to_string(instrument) + " still to be published on port " + std::to_string(port);
  return false;
}

void Bench::check_book(int port, int instrument, uint64_t seq, const std::string &what) {
  Track &t = tracks_[port * INSTRUMENTS + instrument];
  if (t.stale) return;
  for (int side = 0; side < 2; side++) {
    View expect = view_at(instrument, side, seq);
    View seen = book_view(port, instrument, side);
    if (!(expect == seen))
      fail(CHECK_BOOK, what + ": port " + std::to_string(port) + " instrument " +
                           std::to_string(instrument) + " side " + std::to_string(side) +
                           " at merge number " + std::to_string(seq) + " expected " + text(expect) +
                           " seen " + text(seen));
  }
}

void Bench::close_group(int port, int instrument) {
  Track &t = tracks_[port * INSTRUMENTS + instrument];
  if (!t.open) return;
  t.open = false;
  const Op &op = ops_[t.open_op];
  if (op.published != static_cast<int>(op.deltas.size()))
    fail(CHECK_LIVE, "op " + std::to_string(op.seq) + " of instrument " + std::to_string(instrument) +
                         " published " + std::to_string(op.published) + " of its " +
                         std::to_string(op.deltas.size()) + " deltas");
  check_book(port, instrument, op.seq, "after op");
}

void Bench::start_refresh(int port, size_t bid_index, const PubDelta &delta) {
  Op &bid = ops_[bid_index];
  RefreshRun &r = run_[port];
  int instrument = delta.instrument;
  if (bid_index + 1 >= ops_.size() || ops_[bid_index + 1].instrument != instrument ||
      ops_[bid_index + 1].side != 1 || ops_[bid_index + 1].kind != bid.kind) {
    fail(CHECK_REFRESH, "refresh of instrument " + std::to_string(instrument) + " at merge number " +
                            std::to_string(bid.seq) + " has no ask op after it");
    apply(port, delta);
    return;
  }
  Op &ask = ops_[bid_index + 1];
  if (bid.kind == OP_PURGE && bid.origin == PURGE_EARLY)
    fail(CHECK_EARLY, "refresh of instrument " + std::to_string(instrument) +
                          " made by the PURGE_EARLY pair at merge number " + std::to_string(bid.seq));
  if (bid.refreshed)
    fail(CHECK_REFRESH, "second refresh from the pair at merge number " + std::to_string(bid.seq));
  bid.refreshed = true;

  r = RefreshRun();
  r.active = true;
  r.instrument = instrument;
  r.bid_op = bid_index;
  for (const auto &d : bid.refresh) {
    r.expect.push_back(d);
    r.seqs.push_back(bid.seq);
  }
  for (const auto &d : ask.refresh) {
    r.expect.push_back(d);
    r.seqs.push_back(ask.seq);
  }

  required_.erase(bid.seq);
  outstanding_[instrument] = false;
  if (!bid.counted) {
    occupancy_[port] += r.expect.size();
    bid.counted = true;
  }
  refresh_starts[instrument].push_back(cycle_);
  refresh_seqs[instrument].push_back(bid.seq);
  counts[port].refreshes++;
  refreshes_seen_++;
  lost_refresh_[port] = false;

  Track &t = tracks_[port * INSTRUMENTS + instrument];
  if (t.first_after_move) t.first_after_move = false;
  if (moves_[instrument].active && moves_[instrument].to == port) moves_[instrument].new_started = true;
}

void Bench::finish_refresh(int port) {
  RefreshRun &r = run_[port];
  r.active = false;
  int instrument = r.instrument;
  Track &t = tracks_[port * INSTRUMENTS + instrument];
  if (!lost_refresh_[port]) {
    t.stale = false;
    Move &m = moves_[instrument];
    if (m.active && m.to == port) {
      m.new_refreshed = true;
      if (m.old_finished) m.active = false;
    }
  }
  lost_refresh_[port] = false;
  check_book(port, instrument, ops_[r.bid_op + 1].seq, "after refresh");
}

void Bench::handoff(int port, const PubDelta &delta, uint16_t seq16) {
  trace(delta.instrument, "port " + std::to_string(port) + " seq " + std::to_string(seq16) + " " +
                              text(delta));
  int what = consume(port, delta, seq16);
  if (on_handoff) on_handoff(port, delta, what);
}

int Bench::consume(int port, const PubDelta &delta, uint16_t seq16) {
  int instrument = delta.instrument;
  Track &t = tracks_[port * INSTRUMENTS + instrument];

  // Format
  if ((delta.kind != DELTA_LEVEL && delta.kind != DELTA_CLEAR) || delta.reserved != 0 ||
      (delta.kind == DELTA_CLEAR && (delta.price || delta.quantity || delta.map)))
    fail(CHECK_FORMAT, "malformed delta on port " + std::to_string(port) + ": " + text(delta));

  // A started refresh runs to its end
  RefreshRun &r = run_[port];
  if (r.active) {
    occupancy_[port]--;
    counts[port].refresh++;
    bool match = delta == r.expect[r.index] && seq16 == (r.seqs[r.index] & 0xFFFF);
    if (match) {
      apply(port, delta);
      if (++r.index == r.expect.size()) finish_refresh(port);
      return HANDOFF_REFRESH;
    }
    bool same = delta.instrument == r.instrument;
    fail(same ? CHECK_REFRESH : CHECK_CONTIGUOUS,
         "refresh of instrument " + std::to_string(r.instrument) + " on port " + std::to_string(port) +
             " at delta " + std::to_string(r.index) + " of " + std::to_string(r.expect.size()) +
             ": expected " + text(r.expect[r.index]) + " seq " +
             std::to_string(r.seqs[r.index] & 0xFFFF) + ", seen " + text(delta) + " seq " +
             std::to_string(seq16));
    r.active = false;
    occupancy_[port]++;
    counts[port].refresh--;
  }

  // Port of the instrument
  if (owner_[instrument] != port) {
    if (moves_[instrument].active && moves_[instrument].to == port)
      fail(CHECK_MOVE, "delta of instrument " + std::to_string(instrument) + " on new port " +
                           std::to_string(port) + " before the old port is done: " + text(delta));
    else
      fail(CHECK_PORT, "delta of instrument " + std::to_string(instrument) + " on port " +
                           std::to_string(port) + ", which does not own it: " + text(delta));
  }

  size_t index = 0;
  std::string why;

  // CLEAR of the bid side: a refresh or the first of the move-out pair
  if (delta.kind == DELTA_CLEAR && delta.side == 0) {
    bool found = find(port, instrument, seq16, index, why);
    const Op *op = found ? &ops_[index] : nullptr;
    bool pair_op = op && op->side == 0 &&
                   ((op->kind == OP_READ && op->origin == READ_REFRESH) || op->kind == OP_PURGE ||
                    op->kind == OP_CLEAR);
    if (pair_op && t.move_out != 2) {
      close_group(port, instrument);
      t.last_seq = op->seq;
      t.has_last = true;
      start_refresh(port, index, delta);
      if (run_[port].active) {
        occupancy_[port]--;
        counts[port].refresh++;
        apply(port, delta);
        if (++run_[port].index == run_[port].expect.size()) finish_refresh(port);
      }
      return HANDOFF_REFRESH;
    }
    if (t.move_out == 1) {
      close_group(port, instrument);
      t.move_out = 2;
      apply(port, delta);
      return HANDOFF_MOVE;
    }
    fail(found ? CHECK_REFRESH : CHECK_ORDER,
         "CLEAR of the bid side of instrument " + std::to_string(instrument) + " on port " +
             std::to_string(port) + " starts no refresh: " + (found ? "op is no refresh pair" : why));
    apply(port, delta);
    return HANDOFF_OTHER;
  }

  if (t.first_after_move) {
    t.first_after_move = false;
    fail(CHECK_MOVE, "first delta of instrument " + std::to_string(instrument) + " on new port " +
                         std::to_string(port) + " is no refresh: " + text(delta));
  }

  // CLEAR of the ask side: only the move-out pair
  if (delta.kind == DELTA_CLEAR) {
    if (t.move_out == 2) {
      t.move_out = 0;
      apply(port, delta);
      counts[port].move_clears += 2;
      move_pairs_seen_++;
      Move &m = moves_[instrument];
      m.old_done = cycle_;
      m.old_finished = true;
      owner_[instrument] = m.to;
      Track &next = tracks_[m.to * INSTRUMENTS + instrument];
      next.candidate = std::max(next.candidate, t.candidate);
      if (m.new_refreshed) {
        m.active = false;
      } else if (!m.new_started) {
        next.first_after_move = true;
        next.stale = true;
        next.open = false;
      }
      moved_.insert(instrument);
      return HANDOFF_MOVE;
    }
    fail(CHECK_REFRESH, "CLEAR of the ask side of instrument " + std::to_string(instrument) +
                            " outside a refresh on port " + std::to_string(port));
    apply(port, delta);
    return HANDOFF_OTHER;
  }

  // LEVEL outside a refresh: a live delta of an UPDATE or CORRECT
  if (t.move_out == 2)
    fail(CHECK_MOVE, "delta of instrument " + std::to_string(instrument) +
                         " between the move-out CLEARs: " + text(delta));
  if (!find(port, instrument, seq16, index, why)) {
    fail(CHECK_ORDER, "live delta " + text(delta) + ": " + why);
    apply(port, delta);
    return HANDOFF_OTHER;
  }
  Op &op = ops_[index];
  if (op.kind != OP_UPDATE && op.kind != OP_CORRECT) {
    fail(op.kind == OP_PURGE && op.origin == PURGE_EARLY ? CHECK_EARLY : CHECK_LIVE,
         "LEVEL delta outside a refresh carries merge number " + std::to_string(op.seq) +
             " of a kind " + std::to_string(op.kind) + " op: " + text(delta));
    apply(port, delta);
    return HANDOFF_OTHER;
  }
  if (t.open && t.open_op != index) close_group(port, instrument);
  if (!t.open) {
    t.open = true;
    t.open_op = index;
  }
  t.last_seq = op.seq;
  t.has_last = true;
  if (op.published >= static_cast<int>(op.deltas.size())) {
    fail(CHECK_LIVE, "extra delta of op " + std::to_string(op.seq) + ": " + text(delta));
  } else if (op.deltas[op.published] != delta) {
    fail(CHECK_LIVE, "delta " + std::to_string(op.published) + " of op " + std::to_string(op.seq) +
                         " expected " + text(op.deltas[op.published]) + ", seen " + text(delta));
  }
  op.published++;
  counts[port].live++;
  live_sent++;
  counts[port].last_live_latency = cycle_ - op.accept_cycle;
  if (op.negative) negative_published++;
  apply(port, delta);
  return HANDOFF_LIVE;
}

// ============================================================================
// Resets
// ============================================================================

void Bench::engine_reset(int cycles) {
  in_reset_ = true;
  for (int e = 0; e < 2; e++) {
    engine_[e].clear();
    engine_free_[e] = 0;
  }
  for (auto &op : ops_) op.accepted = true;
  expected_ = ops_.size();
  ideal_op_ = ops_.size();
  ideal_time_ = cycle_;
  merge_queue_.clear();
  refresh_pairs_.clear();
  host_expect_.clear();
  sweep_.active = sweep_.clearing = false;
  sweep_.has_last[0] = sweep_.has_last[1] = false;
  std::fill(sweep_.pending.begin(), sweep_.pending.end(), 0);
  sweep_.remaining = 0;
  required_.clear();
  for (int i = 0; i < INSTRUMENTS; i++) {
    outstanding_[i] = false;
    candidates_[i].clear();
    table_[i] = i & 1;
    owner_[i] = i & 1;
    moves_[i] = Move();
  }
  moved_.clear();
  for (int p = 0; p < 2; p++) {
    fifo_[p].count = 0;
    fifo_[p].removals.clear();
    fifo_[p].frame = false;
    run_[p].active = false;
    lost_refresh_[p] = false;
    occupancy_[p] = 0;
    for (int i = 0; i < INSTRUMENTS; i++) {
      Track &t = tracks_[p * INSTRUMENTS + i];
      t = Track();
      t.stale = owner_[i] == p;
    }
  }
  if (next_seq_ & 0xFFFF) next_seq_ = (next_seq_ | 0xFFFF) + 1;
  epochs_.push_back({next_seq_, ops_.size()});
  refreshes_seen_ = 0;
  move_pairs_seen_ = 0;
  negative_beats = 0;
  negative_published = 0;

  for (int k = 0; k < cycles; k++) step();
  in_reset_ = false;
  run_until([&] { return pins_.refresh_room[0] && pins_.refresh_room[1]; }, 4096,
            "refresh_room after the engine reset");
}

// ============================================================================
// Quiet period and final checks
// ============================================================================

void Bench::quiet(uint64_t limit) {
  traffic.rate = 0;
  stall[0] = stall[1] = false;
  refresh_hold = false;
  refresh_accept = 1.0;
  uint64_t idle = 0;
  for (uint64_t k = 0; k < limit; k++) {
    bool busy = !engines_idle() || sweep_running() || fifo_[0].count || fifo_[1].count ||
                run_[0].active || run_[1].active;
    if (busy || pins_.pub_valid[0] || pins_.pub_valid[1] || pins_.refresh_valid) idle = 0;
    else if (++idle >= 3000) return;
    step();
  }
  fail(CHECK_QUIET, "unit not quiet within " + std::to_string(limit) + " cycles");
}

void Bench::finish() {
  for (int p = 0; p < 2; p++)
    for (int i = 0; i < INSTRUMENTS; i++) close_group(p, i);

  // Books
  int stale = 0;
  for (int i = 0; i < INSTRUMENTS; i++) {
    int p = owner_[i];
    Track &t = tracks_[p * INSTRUMENTS + i];
    if (t.stale) {
      if (stale++ < PRINT_LIMIT)
        fail(CHECK_REFRESH, "instrument " + std::to_string(i) + " never refreshed on port " +
                                std::to_string(p) + " after a reset or move");
      else
        failures_[CHECK_REFRESH]++;
      continue;
    }
    for (int side = 0; side < 2; side++) {
      View expect = view(i, side);
      View seen = book_view(p, i, side);
      if (!(expect == seen))
        fail(CHECK_BOOK, "final book of instrument " + std::to_string(i) + " side " +
                             std::to_string(side) + " on port " + std::to_string(p) + " expected " +
                             text(expect) + " seen " + text(seen));
    }
    if (moved_.count(i))
      for (int side = 0; side < 2; side++)
        if (!book_view(1 - p, i, side).empty())
          fail(CHECK_MOVE, "old port " + std::to_string(1 - p) + " still holds instrument " +
                               std::to_string(i) + " side " + std::to_string(side) + " after its move");
  }

  for (int i = 0; i < INSTRUMENTS; i++)
    if (moves_[i].active)
      fail(CHECK_MOVE, "move of instrument " + std::to_string(i) + " to port " +
                           std::to_string(moves_[i].to) + " not completed" +
                           (moves_[i].old_finished ? " (no refresh on the new port)" : ""));
  for (const auto &entry : required_)
    fail(CHECK_MADE, "pair at merge number " + std::to_string(entry.first) + " of instrument " +
                         std::to_string(entry.second) + " made no refresh");
  if (!host_expect_.empty())
    fail(CHECK_HOST, std::to_string(host_expect_.size()) + " host READ beats never passed through");

  // Counters: refreshed sides, two per refresh pair, a move's CLEAR pair not
  // counted (specification 9.3)
  uint64_t counted = pins_.refresh_count;
  if (counted != 2 * refreshes_seen_)
    fail(CHECK_COUNTER, "refresh_count " + std::to_string(counted) + " against " +
                            std::to_string(refreshes_seen_) + " refreshes seen (and " +
                            std::to_string(move_pairs_seen_) + " move-out pairs)");
  if (negative_published > 0 && pins_.negative_count == 0)
    fail(CHECK_COUNTER, "negative_count 0 with negative aggregates published");
  if (negative_beats == 0 && pins_.negative_count != 0)
    fail(CHECK_COUNTER, "negative_count " + std::to_string(pins_.negative_count) +
                            " with no negative aggregate sent");
}
