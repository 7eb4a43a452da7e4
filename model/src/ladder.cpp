// ============================================================================
// ladder.cpp
// Ladder engine ops and top-ten history
// ============================================================================

#include "cda_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace cda {

namespace {

bool better(int side, uint32_t a, uint32_t b) {
  return side == SIDE_BID ? a > b : a < b;
}

int32_t wrap32(int64_t value) {
  return int32_t(uint32_t(uint64_t(value)));
}

int32_t shown(int32_t quantity) {
  return quantity < 0 ? 0 : quantity;
}

TopTen top_of(const std::array<Slot, NUM_SLOTS>& slots) {
  TopTen top{};
  for (const Slot& slot : slots)
    if (slot.level.valid && slot.level.rank < TOP_LEVELS)
      top[slot.level.rank] = slot.level;
  return top;
}

int slot_at_rank(const std::array<Slot, NUM_SLOTS>& slots, int rank) {
  for (int i = 0; i < NUM_SLOTS; ++i)
    if (slots[i].level.valid && slots[i].level.rank == rank)
      return i;
  return -1;
}

Delta level_delta(int side, int instrument, uint32_t price, int32_t quantity,
                  uint8_t map) {
  Delta delta;
  delta.kind = DeltaKind::Level;
  delta.side = uint8_t(side);
  delta.instrument = uint16_t(instrument);
  delta.price = price;
  delta.quantity = quantity;
  delta.map = map;
  return delta;
}

// Generation counts every valid level that leaves a slot. Returns whether
// it wrapped to 0.
bool free_slot(Slot& slot) {
  slot.level = Level{};
  slot.generation = uint8_t((slot.generation + 1) & ((1 << GEN_W) - 1));
  return slot.generation == 0;
}

// Renumbers the valid levels 0 to n - 1, keeping their order
void close_ranks(std::array<Slot, NUM_SLOTS>& slots) {
  std::vector<int> order;
  for (int i = 0; i < NUM_SLOTS; ++i)
    if (slots[i].level.valid)
      order.push_back(i);
  std::sort(order.begin(), order.end(), [&](int a, int b) {
    return slots[a].level.rank < slots[b].level.rank;
  });
  for (size_t rank = 0; rank < order.size(); ++rank)
    slots[order[rank]].level.rank = uint8_t(rank);
}

}  // namespace

bool operator==(const Level& a, const Level& b) {
  return a.price == b.price && a.quantity == b.quantity && a.map == b.map &&
         a.valid == b.valid && a.rank == b.rank;
}

bool operator!=(const Level& a, const Level& b) { return !(a == b); }

bool operator==(const Delta& a, const Delta& b) {
  return a.kind == b.kind && a.side == b.side && a.instrument == b.instrument &&
         a.price == b.price && a.quantity == b.quantity && a.map == b.map;
}

bool operator!=(const Delta& a, const Delta& b) { return !(a == b); }

bool operator==(const SramRequest& a, const SramRequest& b) {
  if (a.kind != b.kind || a.venue != b.venue || a.side != b.side)
    return false;
  if (a.kind == SramRequestKind::Fence)
    return true;
  if (a.instrument != b.instrument)
    return false;
  if (a.kind == SramRequestKind::Purge)
    return true;
  return a.slot == b.slot && a.generation == b.generation &&
         a.epoch == b.epoch && a.stamp == b.stamp && a.bit_set == b.bit_set &&
         a.old_qty == b.old_qty && a.new_qty == b.new_qty;
}

Delta published(const Delta& delta) {
  Delta wire = delta;
  wire.quantity = shown(delta.quantity);
  if (wire.kind == DeltaKind::Clear) {
    wire.price = 0;
    wire.quantity = 0;
    wire.map = 0;
  }
  return wire;
}

SideView view_of(const TopTen& top_ten) {
  SideView view;
  for (const Level& level : top_ten)
    if (level.valid && level.quantity > 0)
      view[level.price] = {uint32_t(level.quantity), level.map};
  return view;
}

// ============================================================================
// Ladders
// ============================================================================

Ladders::Ladders() : sides_(size_t(NUM_INSTRUMENTS) * NUM_SIDES) {}

Ladders::Side& Ladders::side_of(int instrument, int side) {
  if (instrument < 0 || instrument >= NUM_INSTRUMENTS || side < 0 ||
      side >= NUM_SIDES)
    throw std::invalid_argument("ladder index out of range");
  return sides_[size_t(instrument) * NUM_SIDES + size_t(side)];
}

const Ladders::Side& Ladders::side_of(int instrument, int side) const {
  return const_cast<Ladders*>(this)->side_of(instrument, side);
}

const std::array<Slot, NUM_SLOTS>& Ladders::slots(int instrument,
                                                  int side) const {
  return side_of(instrument, side).slots;
}

std::vector<Level> Ladders::levels(int instrument, int side) const {
  std::vector<Level> ordered;
  for (const Slot& slot : side_of(instrument, side).slots)
    if (slot.level.valid)
      ordered.push_back(slot.level);
  std::sort(ordered.begin(), ordered.end(),
            [](const Level& a, const Level& b) { return a.rank < b.rank; });
  return ordered;
}

TopTen Ladders::top_ten(int instrument, int side) const {
  return top_of(side_of(instrument, side).slots);
}

TopTen Ladders::top_ten_at(int instrument, int side, uint64_t merge_seq) const {
  const auto& history = side_of(instrument, side).history;
  auto after = std::upper_bound(
      history.begin(), history.end(), merge_seq,
      [](uint64_t seq, const HistoryEntry& entry) { return seq < entry.merge_seq; });
  if (after == history.begin())
    return TopTen{};
  return std::prev(after)->top_ten;
}

const std::vector<HistoryEntry>& Ladders::history(int instrument,
                                                  int side) const {
  return side_of(instrument, side).history;
}

std::optional<OpRecord> Ladders::op_at(uint64_t merge_seq) const {
  auto found = std::lower_bound(
      operations_.begin(), operations_.end(), merge_seq,
      [](const OpRecord& record, uint64_t seq) { return record.merge_seq < seq; });
  if (found == operations_.end() || found->merge_seq != merge_seq)
    return std::nullopt;
  return *found;
}

std::optional<uint64_t> Ladders::last_seq() const { return last_seq_; }

void Ladders::prune(uint64_t merge_seq) {
  for (Side& side : sides_) {
    auto& history = side.history;
    auto after = std::upper_bound(
        history.begin(), history.end(), merge_seq,
        [](uint64_t seq, const HistoryEntry& entry) { return seq < entry.merge_seq; });
    if (after != history.begin())
      history.erase(history.begin(), std::prev(after));
  }
  while (!operations_.empty() && operations_.front().merge_seq < merge_seq)
    operations_.pop_front();
}

void Ladders::reset(uint64_t first_seq, bool keep_generations) {
  if (first_seq == 0 || (last_seq_ && first_seq - 1 <= *last_seq_))
    throw std::invalid_argument("reset must leave a gap above the last op");

  for (Side& side : sides_) {
    const TopTen before = top_of(side.slots);
    bool held = false;
    for (Slot& slot : side.slots) {
      held = held || slot.level.valid;
      slot.level = Level{};
      if (!keep_generations)
        slot.generation = 0;
    }
    if (!keep_generations)
      side.epochs.fill(0);
    if (held) {
      HistoryEntry entry;
      entry.merge_seq = first_seq - 1;
      entry.kind = OpKind::Clear;
      entry.must_publish = !view_of(before).empty();
      side.history.push_back(entry);
    }
  }
  if (!keep_generations)
    wrap_counts_.fill(0);
  last_seq_ = first_seq - 1;
}

uint8_t Ladders::epoch(int instrument, int side, int group) const {
  return side_of(instrument, side).epochs.at(size_t(group));
}

EngineResult Ladders::apply(const EngineOp& op) {
  if (last_seq_ && op.merge_seq <= *last_seq_)
    throw std::invalid_argument("merge sequence number does not increase");
  Side& ladder = side_of(op.instrument, op.side);
  auto& slots = ladder.slots;
  const int side = op.side;
  const int instrument = op.instrument;
  last_seq_ = op.merge_seq;
  ++op_count_;
  operations_.push_back({op.merge_seq, op.kind, op.side, op.instrument,
                         op.origin});

  EngineResult result;
  Completion& completion = result.completion;
  completion.kind = op.kind;
  completion.merge_seq = op.merge_seq;
  completion.side = op.side;
  completion.instrument = op.instrument;
  completion.origin = op.kind == OpKind::Read ? op.origin : ReadOrigin::Refresh;
  const TopTen before = top_of(slots);
  uint32_t& wrap_count = wrap_counts_[size_t(op.side)];
  std::array<bool, NUM_SLOTS / GROUP_SLOTS> wrapped{};

  switch (op.kind) {

    // ------------------------------------------------------------------------
    // UPDATE
    // ------------------------------------------------------------------------
    case OpKind::Update: {
      if (op.venue >= NUM_VENUES)
        throw std::invalid_argument("update venue out of range");
      const uint8_t venue_bit = uint8_t(1u << op.venue);
      int found = -1;
      for (int i = 0; i < NUM_SLOTS; ++i)
        if (slots[i].level.valid && slots[i].level.price == op.price)
          found = i;

      // Existing level
      if (found >= 0) {
        Slot& slot = slots[found];
        Level& level = slot.level;
        const Level old_level = level;
        const bool bit_set = (level.map & venue_bit) != 0;
        const int rank = level.rank;

        if (bit_set || op.new_qty != 0) {
          SramRequest request;
          request.kind = SramRequestKind::Update;
          request.venue = op.venue;
          request.side = op.side;
          request.instrument = op.instrument;
          request.slot = uint8_t(found);
          request.generation = slot.generation;
          request.epoch = ladder.epochs[size_t(found / GROUP_SLOTS)];
          request.stamp = uint16_t(wrap_count);
          request.bit_set = bit_set;
          request.old_qty = op.old_qty;
          request.new_qty = op.new_qty;
          result.request = request;
        }

        level.quantity = wrap32(int64_t(level.quantity) + op.new_qty -
                                (bit_set ? int64_t(op.old_qty) : 0));
        level.map = op.new_qty != 0 ? uint8_t(level.map | venue_bit)
                                    : uint8_t(level.map & ~venue_bit);

        if (level.map == 0) {
          wrapped[size_t(found / GROUP_SLOTS)] = free_slot(slot);
          for (Slot& other : slots)
            if (other.level.valid && other.level.rank > rank)
              --other.level.rank;
          if (rank < TOP_LEVELS) {
            completion.deltas.push_back(
                level_delta(side, instrument, old_level.price, 0, 0));
            const int entered = slot_at_rank(slots, TOP_LEVELS - 1);
            if (entered >= 0) {
              const Level& next = slots[entered].level;
              completion.deltas.push_back(level_delta(
                  side, instrument, next.price, next.quantity, next.map));
            }
          }
        } else if (rank < TOP_LEVELS &&
                   (shown(level.quantity) != shown(old_level.quantity) ||
                    level.map != old_level.map)) {
          completion.deltas.push_back(level_delta(
              side, instrument, level.price, level.quantity, level.map));
        }
        break;
      }

      // New level
      if (op.new_qty == 0)
        break;
      int rank = 0;
      int count = 0;
      for (const Slot& slot : slots) {
        if (!slot.level.valid)
          continue;
        ++count;
        if (better(side, slot.level.price, op.price))
          ++rank;
      }

      int target = -1;
      if (count == NUM_SLOTS) {
        const int worst = slot_at_rank(slots, NUM_SLOTS - 1);
        if (!better(side, op.price, slots[worst].level.price)) {
          result.depth_drop = true;
          ++depth_drop_count_;
          break;
        }
        wrapped[size_t(worst / GROUP_SLOTS)] = free_slot(slots[worst]);
        target = worst;
      } else {
        for (int i = 0; i < NUM_SLOTS && target < 0; ++i)
          if (!slots[i].level.valid)
            target = i;
      }

      const int pushed_out = slot_at_rank(slots, TOP_LEVELS - 1);
      const Level leaving = pushed_out >= 0 ? slots[pushed_out].level : Level{};
      for (Slot& slot : slots)
        if (slot.level.valid && slot.level.rank >= rank)
          ++slot.level.rank;

      Level& level = slots[target].level;
      level.price = op.price;
      level.quantity = int32_t(op.new_qty);
      level.map = venue_bit;
      level.valid = true;
      level.rank = uint8_t(rank);

      SramRequest request;
      request.kind = SramRequestKind::Update;
      request.venue = op.venue;
      request.side = op.side;
      request.instrument = op.instrument;
      request.slot = uint8_t(target);
      request.generation = slots[target].generation;
      request.epoch = uint8_t(
          (ladder.epochs[size_t(target / GROUP_SLOTS)] +
           (wrapped[size_t(target / GROUP_SLOTS)] ? 1 : 0)) &
          ((1 << EPOCH_W) - 1));
      request.stamp = uint16_t(wrap_count);
      request.bit_set = false;
      request.old_qty = op.old_qty;
      request.new_qty = op.new_qty;
      result.request = request;

      if (rank < TOP_LEVELS) {
        completion.deltas.push_back(level_delta(
            side, instrument, level.price, level.quantity, level.map));
        if (pushed_out >= 0)
          completion.deltas.push_back(
              level_delta(side, instrument, leaving.price, 0, 0));
      }
      break;
    }

    // ------------------------------------------------------------------------
    // CORRECT
    // ------------------------------------------------------------------------
    case OpKind::Correct: {
      if (op.slot >= NUM_SLOTS)
        throw std::invalid_argument("correct slot out of range");
      Slot& slot = slots[op.slot];
      if (!slot.level.valid || slot.generation != op.generation) {
        result.correct_stale = true;
        ++correct_stale_count_;
        break;
      }
      // A matching generation may have come round 16 times. The level is
      // trusted only while its group's epoch matches and fewer than 16 ops
      // of the engine have raised an epoch since the request.
      const uint32_t age = (wrap_count - op.stamp) & ((1u << STAMP_W) - 1);
      if (ladder.epochs[size_t(op.slot / GROUP_SLOTS)] != op.epoch ||
          age >= uint32_t(WRAP_LIMIT)) {
        result.correct_unsure = true;
        ++correct_unsure_count_;
        break;
      }
      Level& level = slot.level;
      const int32_t old_quantity = level.quantity;
      level.quantity = wrap32(int64_t(level.quantity) + op.amount);
      if (level.rank < TOP_LEVELS &&
          shown(level.quantity) != shown(old_quantity))
        completion.deltas.push_back(level_delta(
            side, instrument, level.price, level.quantity, level.map));
      break;
    }

    // ------------------------------------------------------------------------
    // PURGE
    // ------------------------------------------------------------------------
    case OpKind::Purge: {
      if (op.venue >= NUM_VENUES)
        throw std::invalid_argument("purge venue out of range");
      const uint8_t venue_bit = uint8_t(1u << op.venue);
      for (int i = 0; i < NUM_SLOTS; ++i) {
        Level& level = slots[i].level;
        if (!level.valid || !(level.map & venue_bit))
          continue;
        level.quantity = wrap32(int64_t(level.quantity) - op.purge_words[i]);
        level.map = uint8_t(level.map & ~venue_bit);
        if (level.map == 0 && free_slot(slots[i]))
          wrapped[size_t(i / GROUP_SLOTS)] = true;
      }
      close_ranks(slots);
      break;
    }

    // ------------------------------------------------------------------------
    // READ, CLEAR and FENCE
    // ------------------------------------------------------------------------
    case OpKind::Read:
      break;

    case OpKind::Clear:
      for (int i = 0; i < NUM_SLOTS; ++i)
        if (slots[i].level.valid && free_slot(slots[i]))
          wrapped[size_t(i / GROUP_SLOTS)] = true;
      break;

    case OpKind::Fence: {
      // venue 7 marks the fence that closes a CLEAR sweep
      if (op.venue > 7)
        throw std::invalid_argument("fence venue out of range");
      SramRequest request;
      request.kind = SramRequestKind::Fence;
      request.venue = op.venue;
      request.side = op.side;
      result.request = request;
      break;
    }
  }

  // Every group in which a generation wrapped raises its epoch, and the op
  // counts once in the engine's wrap count if it raised any
  bool rise = false;
  for (size_t group = 0; group < wrapped.size(); ++group) {
    if (!wrapped[group])
      continue;
    ladder.epochs[group] = uint8_t((ladder.epochs[group] + 1) & ((1 << EPOCH_W) - 1));
    rise = true;
  }
  if (rise)
    wrap_count = (wrap_count + 1) & ((1u << STAMP_W) - 1);

  // Completion levels
  const TopTen after = top_of(slots);
  if (op.kind == OpKind::Purge || op.kind == OpKind::Read ||
      op.kind == OpKind::Clear) {
    completion.levels = after;
    completion.changed = after != before;
  }

  // History
  if (after != before) {
    HistoryEntry entry;
    entry.merge_seq = op.merge_seq;
    entry.kind = op.kind;
    entry.top_ten = after;
    entry.deltas = completion.deltas;
    entry.must_publish = (op.kind == OpKind::Update || op.kind == OpKind::Correct)
                             ? !completion.deltas.empty()
                             : view_of(before) != view_of(after);
    ladder.history.push_back(std::move(entry));
  }
  return result;
}

}  // namespace cda
