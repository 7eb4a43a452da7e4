// ============================================================================
// adjust.cpp
// Cost tables and engine op builders
// ============================================================================

#include "cda_model.hpp"

#include <stdexcept>

namespace cda {

namespace {

size_t cost_index(int venue, int instrument, int side) {
  if (venue < 0 || venue >= NUM_VENUES || instrument < 0 ||
      instrument >= NUM_INSTRUMENTS || side < 0 || side >= NUM_SIDES)
    throw std::invalid_argument("cost table index out of range");
  return (size_t(venue) * NUM_INSTRUMENTS + size_t(instrument)) * NUM_SIDES +
         size_t(side);
}

void check_ladder(int side, int instrument) {
  if (side < 0 || side >= NUM_SIDES || instrument < 0 ||
      instrument >= NUM_INSTRUMENTS)
    throw std::invalid_argument("ladder index out of range");
}

}  // namespace

// ============================================================================
// Cost table
// ============================================================================

CostTable::CostTable()
    : costs_(size_t(NUM_VENUES) * NUM_INSTRUMENTS * NUM_SIDES, 0) {}

void CostTable::write(int venue, int instrument, int side, int32_t cost) {
  constexpr int32_t limit = 1 << (COST_W - 1);
  if (cost < -limit || cost >= limit)
    throw std::invalid_argument("cost outside 18-bit signed range");
  costs_[cost_index(venue, instrument, side)] = cost;
}

int32_t CostTable::cost(int venue, int instrument, int side) const {
  return costs_[cost_index(venue, instrument, side)];
}

std::optional<uint32_t> CostTable::adjust(int venue, int instrument, int side,
                                          int32_t raw_price) const {
  const int64_t cost = costs_[cost_index(venue, instrument, side)];
  const int64_t price = side == SIDE_BID ? int64_t(raw_price) - cost
                                         : int64_t(raw_price) + cost;
  if (price < 0 || price > int64_t(PRICE_MAX))
    return std::nullopt;
  return uint32_t(price);
}

int32_t CostTable::from_register(uint32_t value) {
  const uint32_t field = value & ((1u << COST_W) - 1);
  return int32_t(field << (32 - COST_W)) >> (32 - COST_W);
}

bool CostTable::write_allowed(VenueState state) {
  return state == VenueState::Out || state == VenueState::WaitSnapshot;
}

// ============================================================================
// Op builders
// ============================================================================

EngineOp make_update(int venue, int side, int instrument, uint32_t price,
                     uint32_t old_qty, uint32_t new_qty) {
  check_ladder(side, instrument);
  if (venue < 0 || venue >= NUM_VENUES || price > PRICE_MAX ||
      old_qty > QTY_LIMIT || new_qty > QTY_LIMIT)
    throw std::invalid_argument("update field out of range");
  EngineOp op;
  op.kind = OpKind::Update;
  op.venue = uint8_t(venue);
  op.side = uint8_t(side);
  op.instrument = uint16_t(instrument);
  op.price = price;
  op.old_qty = old_qty;
  op.new_qty = new_qty;
  return op;
}

EngineOp make_correct(int side, int instrument, int slot, int generation,
                      int32_t amount, int epoch, int stamp) {
  check_ladder(side, instrument);
  if (slot < 0 || slot >= NUM_SLOTS || generation < 0 ||
      generation >= (1 << GEN_W) || epoch < 0 || epoch >= (1 << EPOCH_W) ||
      stamp < 0 || stamp >= (1 << STAMP_W))
    throw std::invalid_argument("correct field out of range");
  EngineOp op;
  op.kind = OpKind::Correct;
  op.side = uint8_t(side);
  op.instrument = uint16_t(instrument);
  op.slot = uint8_t(slot);
  op.generation = uint8_t(generation);
  op.epoch = uint8_t(epoch);
  op.stamp = uint16_t(stamp);
  op.amount = amount;
  return op;
}

EngineOp make_purge(int venue, int side, int instrument,
                    const std::array<uint32_t, NUM_SLOTS>& words) {
  check_ladder(side, instrument);
  if (venue < 0 || venue >= NUM_VENUES)
    throw std::invalid_argument("purge venue out of range");
  EngineOp op;
  op.kind = OpKind::Purge;
  op.venue = uint8_t(venue);
  op.side = uint8_t(side);
  op.instrument = uint16_t(instrument);
  op.purge_words = words;
  return op;
}

EngineOp make_read(int side, int instrument, ReadOrigin origin) {
  check_ladder(side, instrument);
  EngineOp op;
  op.kind = OpKind::Read;
  op.side = uint8_t(side);
  op.instrument = uint16_t(instrument);
  op.origin = origin;
  return op;
}

EngineOp make_clear(int side, int instrument) {
  check_ladder(side, instrument);
  EngineOp op;
  op.kind = OpKind::Clear;
  op.side = uint8_t(side);
  op.instrument = uint16_t(instrument);
  return op;
}

EngineOp make_fence(int venue, int side) {
  check_ladder(side, 0);
  // venue 7 marks the fence that closes a CLEAR sweep
  if (venue < 0 || venue > 7)
    throw std::invalid_argument("fence venue out of range");
  EngineOp op;
  op.kind = OpKind::Fence;
  op.venue = uint8_t(venue);
  op.side = uint8_t(side);
  return op;
}

std::optional<EngineOp> make_update(const CostTable& costs, int venue,
                                    const FeedEntry& entry) {
  if (entry.kind != FeedKind::Level)
    throw std::invalid_argument("only a LEVEL entry becomes an update");
  const auto price = costs.adjust(venue, entry.instrument, entry.side,
                                  entry.raw_price);
  if (!price)
    return std::nullopt;
  return make_update(venue, entry.side, entry.instrument, *price,
                     entry.old_qty, entry.new_qty);
}

}  // namespace cda
