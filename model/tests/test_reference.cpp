// ============================================================================
// test_reference.cpp
// Random ladder ops against a second ladder implementation
// ============================================================================

#include "test_support.hpp"

#include <limits>
#include <map>

using namespace cda;
using namespace test;

namespace {

// ============================================================================
// Second implementation of the ladder rules
// ============================================================================

struct Outcome {
  std::vector<Delta>         deltas;
  std::optional<SramRequest> request;
  bool                       depth_drop = false;
  bool                       stale      = false;
  bool                       unsure     = false;
  TopTen                     levels{};
  bool                       changed    = false;
};

int32_t shown(int32_t quantity) { return quantity < 0 ? 0 : quantity; }

bool same_level(const Level& a, const Level& b) {
  if (a.valid != b.valid)
    return false;
  return !a.valid || (a.price == b.price && a.quantity == b.quantity &&
                      a.map == b.map && a.rank == b.rank);
}

class Reference {
 public:
  Reference(int side, int instrument) : side_(side), instrument_(instrument) {}

  const Slot& slot(int index) const { return slots_[index]; }
  int epoch(int group) const { return epochs_[group]; }
  uint32_t wrap_count() const { return wrap_count_; }

  // Every op starts with no wrap seen and ends by raising the epoch of each
  // group whose generation wrapped, and the wrap count once if any did
  Outcome update(int venue, uint32_t price, uint32_t old_qty, uint32_t new_qty) {
    start();
    Outcome out = apply_update(venue, price, old_qty, new_qty);
    finish();
    return out;
  }

  Outcome correct(int index, int generation, int epoch, uint32_t stamp, int32_t amount) {
    Outcome out;
    Slot& slot = slots_[index];
    if (!slot.level.valid || slot.generation != generation) {
      out.stale = true;
      return out;
    }
    if (epochs_[index / GROUP_SLOTS] != epoch || ((wrap_count_ - stamp) & ((1u << cda::STAMP_W) - 1)) >= WRAP_LIMIT) {
      out.unsure = true;
      return out;
    }
    int32_t before = shown(slot.level.quantity);
    slot.level.quantity += amount;
    if (slot.level.rank < TOP_LEVELS && shown(slot.level.quantity) != before)
      out.deltas.push_back(delta_of(index));
    return out;
  }

  Outcome purge(int venue, const std::array<uint32_t, NUM_SLOTS>& words) {
    start();
    TopTen before = top_ten();
    uint8_t bit = static_cast<uint8_t>(1 << venue);
    for (int i = 0; i < NUM_SLOTS; ++i) {
      Level& level = slots_[i].level;
      if (level.valid && (level.map & bit)) {
        level.quantity -= static_cast<int32_t>(words[i]);
        level.map &= ~bit;
      }
    }
    for (int i = 0; i < NUM_SLOTS; ++i)
      if (slots_[i].level.valid && slots_[i].level.map == 0)
        remove(i);
    finish();
    return summary(before);
  }

  Outcome read() { return summary(top_ten()); }

  Outcome clear() {
    start();
    TopTen before = top_ten();
    for (int i = 0; i < NUM_SLOTS; ++i)
      if (slots_[i].level.valid)
        remove(i);
    finish();
    return summary(before);
  }

 private:
  void start() { wrapped_.fill(false); }

  void finish() {
    bool rise = false;
    for (int group = 0; group < NUM_SLOTS / GROUP_SLOTS; ++group) {
      if (!wrapped_[group])
        continue;
      epochs_[group] = (epochs_[group] + 1) % 16;
      rise = true;
    }
    if (rise)
      wrap_count_ = (wrap_count_ + 1) % (1u << cda::STAMP_W);
  }

  Outcome apply_update(int venue, uint32_t price, uint32_t old_qty, uint32_t new_qty) {
    Outcome out;
    uint8_t bit = static_cast<uint8_t>(1 << venue);
    int index = find(price);

    // Existing level
    if (index >= 0) {
      Level& level = slots_[index].level;
      int rank = level.rank;
      bool held = level.map & bit;
      int32_t before = shown(level.quantity);
      uint8_t before_map = level.map;
      if (held || new_qty != 0)
        out.request = request(venue, index, held, old_qty, new_qty);

      level.quantity += static_cast<int32_t>(new_qty) - (held ? static_cast<int32_t>(old_qty) : 0);
      level.map = new_qty != 0 ? level.map | bit : level.map & ~bit;

      if (level.map == 0) {
        remove(index);
        if (rank < TOP_LEVELS) {
          out.deltas.push_back(level_delta(side_, instrument_, price, 0, 0));
          int ninth = at_rank(TOP_LEVELS - 1);
          if (ninth >= 0)
            out.deltas.push_back(delta_of(ninth));
        }
      } else if (rank < TOP_LEVELS &&
                 (shown(level.quantity) != before || level.map != before_map)) {
        out.deltas.push_back(delta_of(index));
      }
      return out;
    }

    if (new_qty == 0)
      return out;

    // Insert, evicting rank 31 on a full ladder
    int rank = 0;
    int free_slot = -1;
    for (int i = 0; i < NUM_SLOTS; ++i) {
      if (slots_[i].level.valid && better(slots_[i].level.price, price))
        ++rank;
      if (!slots_[i].level.valid && free_slot < 0)
        free_slot = i;
    }
    if (free_slot < 0) {
      int worst = at_rank(NUM_SLOTS - 1);
      if (!better(price, slots_[worst].level.price)) {
        out.depth_drop = true;
        return out;
      }
      remove(worst);
      free_slot = worst;
    }

    int pushed = at_rank(TOP_LEVELS - 1);
    for (auto& other : slots_)
      if (other.level.valid && other.level.rank >= rank)
        ++other.level.rank;
    Level& level = slots_[free_slot].level;
    level.valid    = true;
    level.price    = price;
    level.quantity = static_cast<int32_t>(new_qty);
    level.map      = bit;
    level.rank     = static_cast<uint8_t>(rank);
    out.request = request(venue, free_slot, false, old_qty, new_qty);

    if (rank < TOP_LEVELS) {
      out.deltas.push_back(delta_of(free_slot));
      if (pushed >= 0)
        out.deltas.push_back(level_delta(side_, instrument_, slots_[pushed].level.price, 0, 0));
    }
    return out;
  }

  bool better(uint32_t a, uint32_t b) const { return side_ == SIDE_BID ? a > b : a < b; }

  int find(uint32_t price) const {
    for (int i = 0; i < NUM_SLOTS; ++i)
      if (slots_[i].level.valid && slots_[i].level.price == price)
        return i;
    return -1;
  }

  int at_rank(int rank) const {
    for (int i = 0; i < NUM_SLOTS; ++i)
      if (slots_[i].level.valid && slots_[i].level.rank == rank)
        return i;
    return -1;
  }

  void remove(int index) {
    Slot& slot = slots_[index];
    int rank = slot.level.rank;
    slot.level.valid = false;
    slot.generation = static_cast<uint8_t>((slot.generation + 1) % 16);
    if (slot.generation == 0)
      wrapped_[index / GROUP_SLOTS] = true;
    for (auto& other : slots_)
      if (other.level.valid && other.level.rank > rank)
        --other.level.rank;
  }

  Delta delta_of(int index) const {
    const Level& level = slots_[index].level;
    return level_delta(side_, instrument_, level.price, level.quantity, level.map);
  }

  SramRequest request(int venue, int index, bool held, uint32_t old_qty, uint32_t new_qty) const {
    SramRequest out;
    out.kind       = SramRequestKind::Update;
    out.venue      = static_cast<uint8_t>(venue);
    out.side       = static_cast<uint8_t>(side_);
    out.instrument = static_cast<uint16_t>(instrument_);
    out.slot       = static_cast<uint8_t>(index);
    out.generation = slots_[index].generation;
    out.epoch      = static_cast<uint8_t>((epochs_[index / GROUP_SLOTS] + wrapped_[index / GROUP_SLOTS]) % 16);
    out.stamp      = static_cast<uint16_t>(wrap_count_);
    out.bit_set    = held;
    out.old_qty    = old_qty;
    out.new_qty    = new_qty;
    return out;
  }

  TopTen top_ten() const {
    TopTen out{};
    for (int rank = 0; rank < TOP_LEVELS; ++rank) {
      int index = at_rank(rank);
      if (index >= 0)
        out[rank] = slots_[index].level;
    }
    return out;
  }

  Outcome summary(const TopTen& before) const {
    Outcome out;
    out.levels = top_ten();
    for (int rank = 0; rank < TOP_LEVELS; ++rank)
      if (!same_level(before[rank], out.levels[rank]))
        out.changed = true;
    return out;
  }

  int side_;
  int instrument_;
  std::array<Slot, NUM_SLOTS> slots_{};
  std::array<int, NUM_SLOTS / GROUP_SLOTS> epochs_{};
  std::array<bool, NUM_SLOTS / GROUP_SLOTS> wrapped_{};
  uint32_t wrap_count_ = 0;
};

// ============================================================================
// Comparison
// ============================================================================

std::string compare(const Reference& reference, const Ladders& ladders,
                    int instrument, int side, const Outcome& expected,
                    const EngineResult& actual, OpKind kind) {
  const auto& slots = ladders.slots(instrument, side);
  for (int i = 0; i < NUM_SLOTS; ++i) {
    const Slot& want = reference.slot(i);
    if (!same_level(want.level, slots[i].level) || want.generation != slots[i].generation)
      return "slot " + std::to_string(i);
  }

  if (expected.deltas.size() != actual.completion.deltas.size())
    return "delta count " + std::to_string(actual.completion.deltas.size()) +
           ", expected " + std::to_string(expected.deltas.size());
  for (size_t i = 0; i < expected.deltas.size(); ++i)
    if (expected.deltas[i] != actual.completion.deltas[i])
      return "delta " + to_string(actual.completion.deltas[i]) + ", expected " +
             to_string(expected.deltas[i]);

  if (expected.request.has_value() != actual.request.has_value())
    return "request presence";
  if (expected.request) {
    SramRequest want = *expected.request;
    SramRequest got  = *actual.request;
    if (!want.bit_set)
      got.old_qty = want.old_qty;
    if (!(want == got))
      return "request " + to_string(*actual.request) + ", expected " + to_string(want);
  }

  if (expected.depth_drop != actual.depth_drop)
    return "depth drop flag";
  if (expected.stale != actual.correct_stale)
    return "stale flag";
  if (expected.unsure != actual.correct_unsure)
    return "unsure flag";

  if (kind == OpKind::Purge || kind == OpKind::Read || kind == OpKind::Clear) {
    for (int rank = 0; rank < TOP_LEVELS; ++rank)
      if (!same_level(expected.levels[rank], actual.completion.levels[rank]))
        return "completion rank " + std::to_string(rank);
    if (expected.changed != actual.completion.changed)
      return "changed flag";
  }
  return "";
}

}  // namespace

// ============================================================================
// Random streams
// ============================================================================

TEST_CASE(ladder_random_against_reference) {
  constexpr int STEPS = 40000;
  Bench bench;
  Random random{2026};
  Reference references[2] = {Reference(SIDE_BID, 100), Reference(SIDE_ASK, 101)};
  std::map<uint32_t, uint32_t> books[2][NUM_VENUES];
  int counts[6] = {};
  uint32_t drops = 0;
  uint32_t stale = 0;
  uint32_t unsure = 0;

  for (int step = 0; step < STEPS; ++step) {
    int side = static_cast<int>(random.next(2));
    int instrument = 100 + side;
    Reference& reference = references[side];
    uint32_t choice = random.next(100);
    Outcome expected;
    EngineResult actual;
    OpKind kind;

    if (choice < 85) {
      // Prices span 48 ticks, so the ladder fills and evicts
      int venue = static_cast<int>(random.next(NUM_VENUES));
      uint32_t price = 1000 + random.next(48);
      uint32_t old_qty = books[side][venue][price];
      if (random.next(20) == 0)
        old_qty = random.next(600);
      uint32_t new_qty = random.next(3) == 0 ? 0 : 1 + random.next(500);
      books[side][venue][price] = new_qty;
      expected = reference.update(venue, price, old_qty, new_qty);
      actual = bench.update(venue, side, instrument, price, old_qty, new_qty);
      kind = OpKind::Update;
    } else if (choice < 92) {
      int slot = static_cast<int>(random.next(NUM_SLOTS));
      int generation = reference.slot(slot).generation;
      if (random.next(4) == 0)
        generation = static_cast<int>(random.next(16));
      int epoch = reference.epoch(slot / GROUP_SLOTS);
      if (random.next(8) == 0)
        epoch = static_cast<int>(random.next(16));
      uint32_t age = random.next(8) == 0 ? WRAP_LIMIT + random.next(40) : random.next(WRAP_LIMIT);
      uint32_t stamp = (reference.wrap_count() - age) % (1u << cda::STAMP_W);
      int32_t amount = static_cast<int32_t>(random.next(400)) - 200;
      expected = reference.correct(slot, generation, epoch, stamp, amount);
      actual = bench.apply(make_correct(side, instrument, slot, generation, amount, epoch,
                                        static_cast<int>(stamp)));
      kind = OpKind::Correct;
    } else if (choice < 95) {
      int venue = static_cast<int>(random.next(NUM_VENUES));
      std::array<uint32_t, NUM_SLOTS> words;
      for (auto& word : words)
        word = random.next(500);
      books[side][venue].clear();
      expected = reference.purge(venue, words);
      actual = bench.apply(make_purge(venue, side, instrument, words));
      kind = OpKind::Purge;
    } else if (choice < 99) {
      expected = reference.read();
      actual = bench.apply(make_read(side, instrument, ReadOrigin::Host));
      kind = OpKind::Read;
    } else {
      for (auto& book : books[side])
        book.clear();
      expected = reference.clear();
      actual = bench.apply(make_clear(side, instrument));
      kind = OpKind::Clear;
    }

    ++counts[static_cast<int>(kind)];
    drops += expected.depth_drop;
    stale += expected.stale;
    unsure += expected.unsure;
    std::string difference =
        compare(reference, bench.ladders, instrument, side, expected, actual, kind);
    if (!difference.empty()) {
      record_failure(__FILE__, __LINE__, "step " + std::to_string(step) + " " +
                                             name(kind) + ": " + difference);
      return;
    }
  }

  // Every kind of op and both full-ladder outcomes were reached
  CHECK_EQUAL(bench.ladders.depth_drop_count(), drops);
  CHECK_EQUAL(bench.ladders.correct_stale_count(), stale);
  CHECK_EQUAL(bench.ladders.correct_unsure_count(), unsure);
  CHECK(drops > 100);
  CHECK(stale > 100);
  CHECK(unsure > 100);
  CHECK(bench.ladders.wrap_count(SIDE_BID) >= WRAP_LIMIT);
  CHECK(counts[static_cast<int>(OpKind::Clear)] > 100);
}

// ============================================================================
// Second implementation of the sequence check
// ============================================================================

namespace {

struct SequenceReference {
  bool                   synchronized = false;
  uint32_t               expected     = 0;
  std::vector<FeedEntry> entries;
  FeedCounters           counters;

  // Runs the frame on a copy, so a frame that does not fit leaves no trace
  SequenceReference after(const FeedFrame& frame) const {
    SequenceReference next = *this;
    next.entries.clear();
    for (size_t i = 0; i < frame.records.size(); ++i) {
      const FeedRecord& record = frame.records[i];
      uint32_t seq = frame.first_seq + static_cast<uint32_t>(i);
      int32_t difference = static_cast<int32_t>(seq - next.expected);

      if (record.kind != WIRE_SNAP_BEGIN && next.synchronized && difference < 0) {
        ++next.counters.rx_duplicate;
        continue;
      }
      if (record.kind != WIRE_SNAP_BEGIN && next.synchronized && difference > 0) {
        FeedEntry gap;
        gap.kind = FeedKind::Gap;
        next.entries.push_back(gap);
        ++next.counters.rx_gap;
      }
      next.synchronized = true;
      next.expected = seq + 1;

      FeedEntry entry;
      entry.record_seq = seq;
      if (record.kind == WIRE_SNAP_BEGIN || record.kind == WIRE_SNAP_END) {
        entry.kind = record.kind == WIRE_SNAP_BEGIN ? FeedKind::SnapBegin : FeedKind::SnapEnd;
        ++next.counters.rx_records;
      } else if (record.kind != WIRE_LEVEL || record.instrument > 511 || record.side > 1) {
        ++next.counters.rx_bad_record;
        continue;
      } else {
        entry.side       = record.side;
        entry.instrument = record.instrument;
        entry.raw_price  = record.raw_price;
        entry.old_qty    = record.old_qty;
        entry.new_qty    = record.new_qty;
        if (record.old_qty > QTY_LIMIT || record.new_qty > QTY_LIMIT) {
          entry.kind = FeedKind::Limit;
          ++next.counters.rx_limit;
        } else {
          ++next.counters.rx_records;
        }
      }
      next.entries.push_back(entry);
    }
    ++next.counters.rx_frames;
    return next;
  }
};

bool same_fifo_entry(const FeedEntry& want, const FeedEntry& got) {
  if (want.kind != got.kind)
    return false;
  if (want.kind == FeedKind::Gap)
    return true;
  if (want.record_seq != got.record_seq)
    return false;
  if (want.kind == FeedKind::Limit)
    return want.side == got.side && want.instrument == got.instrument &&
           want.raw_price == got.raw_price;
  return want.kind != FeedKind::Level || same_entry(want, got);
}

bool same_counters(const FeedCounters& a, const FeedCounters& b) {
  return a.rx_frames == b.rx_frames && a.rx_fcs == b.rx_fcs &&
         a.rx_filtered == b.rx_filtered && a.rx_malformed == b.rx_malformed &&
         a.rx_records == b.rx_records && a.rx_duplicate == b.rx_duplicate &&
         a.rx_gap == b.rx_gap && a.rx_limit == b.rx_limit &&
         a.rx_bad_record == b.rx_bad_record && a.rx_fifo_full == b.rx_fifo_full;
}

}  // namespace

TEST_CASE(feed_random_against_reference) {
  constexpr int FRAMES = 20000;
  FeedAddress address = default_feed_address(3);
  FeedPort port(3, address);
  SequenceReference reference;
  Random random{77};
  int gaps = 0;

  for (int step = 0; step < FRAMES; ++step) {
    // Mostly in order, sometimes ahead, behind or anywhere
    FeedFrame frame;
    frame.venue = 3;
    uint32_t choice = random.next(100);
    frame.first_seq = reference.expected;
    if (choice < 15)
      frame.first_seq += 1 + random.next(5);
    else if (choice < 30)
      frame.first_seq -= 1 + random.next(10);
    else if (choice < 33)
      frame.first_seq = random.next(0xFFFFFFFFu);

    int count = 1 + static_cast<int>(random.next(8));
    for (int i = 0; i < count; ++i) {
      uint32_t kind = random.next(100);
      FeedRecord record = level_record(static_cast<int>(random.next(2)),
                                       static_cast<int>(random.next(512)),
                                       static_cast<int32_t>(random.next(2000)) - 1000,
                                       random.next(1000), random.next(1000));
      if (kind < 4)
        record = marker_record(WIRE_SNAP_BEGIN);
      else if (kind < 8)
        record = marker_record(WIRE_SNAP_END);
      else if (kind < 10)
        record.instrument = 512;
      else if (kind < 11)
        record.kind = 9;
      else if (kind < 15)
        record.new_qty = QTY_LIMIT + 1 + random.next(1000);
      frame.records.push_back(record);
    }

    // Drop reasons
    SequenceReference next = reference.after(frame);
    uint32_t fault = random.next(100);
    FeedFaults faults;
    size_t space = std::numeric_limits<size_t>::max();
    FrameVerdict want = FrameVerdict::Accepted;
    if (fault < 6) {
      faults.bad_fcs = true;
      want = FrameVerdict::RxFcs;
      ++reference.counters.rx_fcs;
    } else if (fault < 10) {
      faults.wrong_mac = true;
      want = FrameVerdict::RxFiltered;
      ++reference.counters.rx_filtered;
    } else if (fault < 13) {
      faults.wrong_venue = true;
      want = FrameVerdict::RxMalformed;
      ++reference.counters.rx_malformed;
    } else if (fault < 16 && !next.entries.empty()) {
      space = next.entries.size() - 1;
      want = FrameVerdict::RxFifoFull;
      ++reference.counters.rx_fifo_full;
    } else {
      next.counters.rx_fcs        = reference.counters.rx_fcs;
      next.counters.rx_filtered   = reference.counters.rx_filtered;
      next.counters.rx_malformed  = reference.counters.rx_malformed;
      next.counters.rx_fifo_full  = reference.counters.rx_fifo_full;
      gaps += next.counters.rx_gap != reference.counters.rx_gap;
      reference = next;
    }

    FrameVerdict got = port.receive(encode_feed_frame(frame, address, faults), false, space);
    std::vector<FeedEntry> entries = port.take_entries();
    if (want != FrameVerdict::Accepted)
      reference.entries.clear();

    std::string difference;
    if (got != want)
      difference = std::string("verdict ") + name(got) + ", expected " + name(want);
    else if (port.synchronized() != reference.synchronized ||
             port.expected_seq() != reference.expected)
      difference = "sequence state";
    else if (!same_counters(port.counters(), reference.counters))
      difference = "counters";
    else if (entries.size() != reference.entries.size())
      difference = "entry count " + std::to_string(entries.size()) + ", expected " +
                   std::to_string(reference.entries.size());
    else
      for (size_t i = 0; i < entries.size() && difference.empty(); ++i)
        if (!same_fifo_entry(reference.entries[i], entries[i]))
          difference = "entry " + to_string(entries[i]) + ", expected " +
                       to_string(reference.entries[i]);
    if (!difference.empty()) {
      record_failure(__FILE__, __LINE__, "frame " + std::to_string(step) + ": " + difference);
      return;
    }
  }
  CHECK(gaps > 1000);
  CHECK(reference.counters.rx_duplicate > 1000);
}
