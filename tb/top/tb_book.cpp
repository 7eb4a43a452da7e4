// ============================================================================
// tb_book.cpp
// Feed handler book of the long-run traffic model
// ============================================================================

#include "tb_book.hpp"

#include <algorithm>

namespace tb {

FeedBook::FeedBook()
    : holders_(static_cast<size_t>(SIDES) * GRID, 0),
      quantity_(static_cast<size_t>(SIDES) * GRID, std::array<uint32_t, VENUES>{}) {}

int FeedBook::levels(int side) const {
  int count = 0;
  for (int position = 0; position < GRID; position++)
    if (holders_[index(side, position)]) count++;
  return count;
}

uint32_t FeedBook::draw_quantity(uint32_t differ_from, std::mt19937_64& random) const {
  std::uniform_int_distribution<uint32_t> pick(1, settings_.max_quantity);
  uint32_t value = pick(random);
  while (value == differ_from) value = pick(random);
  return value;
}

void FeedBook::apply(const Change& change) {
  if (!change.valid) return;
  size_t at = index(change.side, change.position);
  quantity_[at][change.venue] = change.new_qty;
  if (change.new_qty) holders_[at] |= static_cast<uint8_t>(1u << change.venue);
  else holders_[at] &= static_cast<uint8_t>(~(1u << change.venue));
}

void FeedBook::remove_venue(int venue) {
  for (size_t at = 0; at < holders_.size(); at++) {
    holders_[at] &= static_cast<uint8_t>(~(1u << venue));
    quantity_[at][venue] = 0;
  }
  live_mask_ &= ~(1u << venue);
}

// Levels sit on two of every three positions, so the top ten has free
// positions between its levels from the start.
void FeedBook::fill_side(int side, uint32_t venue_mask, int anchor, std::mt19937_64& random) {
  std::vector<int> owners;
  for (int venue = 0; venue < VENUES; venue++)
    if ((venue_mask >> venue & 1) && venue != anchor) owners.push_back(venue);
  if (owners.empty() && anchor >= 0) owners.push_back(anchor);

  int placed = 0;
  for (int position = 0; position < GRID && placed < settings_.target_levels; position++) {
    if (position % 3 == 2) continue;
    int owner = owners[static_cast<size_t>(side + placed) % owners.size()];
    apply({true, owner, side, position, 0, draw_quantity(0, random), false});
    if (anchor >= 0 && anchor != owner)
      apply({true, anchor, side, position, 0, draw_quantity(0, random), false});
    placed++;
  }
}

FeedBook::Change FeedBook::next(int venue, int side, std::mt19937_64& random) {
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const uint8_t self = static_cast<uint8_t>(1u << venue);

  // Current book, best first
  std::vector<int> book;
  for (int position = 0; position < GRID; position++)
    if (holders_[index(side, position)]) book.push_back(position);
  int top_count = std::min<int>(TOP, static_cast<int>(book.size()));
  int limit = static_cast<int>(book.size()) >= TOP ? book[TOP - 1] : GRID;

  bool anchor_live = anchor_ >= 0 && (live_mask_ >> anchor_ & 1);
  int live_count = __builtin_popcount(live_mask_ & 0x3f);
  double event_share = settings_.event_share;
  if (anchor_live) event_share = venue == anchor_ ? std::min(1.0, event_share * live_count) : 0.0;

  auto make = [&](int position, uint32_t new_qty, bool event) {
    Change change;
    change.valid    = true;
    change.venue    = venue;
    change.side     = side;
    change.position = position;
    change.old_qty  = quantity_[index(side, position)][venue];
    change.new_qty  = new_qty;
    change.event    = event;
    return change;
  };

  auto insert = [&]() -> Change {
    std::vector<int> free;
    for (int position = 0; position < limit; position++)
      if (!holders_[index(side, position)]) free.push_back(position);
    if (free.empty()) return Change{};
    int position = free[std::uniform_int_distribution<size_t>(0, free.size() - 1)(random)];
    return make(position, draw_quantity(0, random), true);
  };

  auto erase = [&]() -> Change {
    std::vector<int> alone;
    for (int rank = 0; rank < top_count; rank++)
      if (holders_[index(side, book[rank])] == self) alone.push_back(book[rank]);
    if (alone.empty()) return Change{};
    int position = alone[std::uniform_int_distribution<size_t>(0, alone.size() - 1)(random)];
    return make(position, 0, true);
  };

  // Insert or delete, steered to the target size
  if (unit(random) < event_share) {
    int size = static_cast<int>(book.size());
    bool grow = size < settings_.target_levels ||
                (size == settings_.target_levels && unit(random) < 0.5);
    Change change = grow ? insert() : erase();
    if (!change.valid) change = grow ? erase() : insert();
    if (change.valid) return change;
  }
  if (top_count == 0) return insert();

  // Change, join or leave a top-ten level. The anchor only changes its own
  // quantity and the others never create a level while it is live, so every
  // level keeps the anchor.
  std::vector<int> own;
  for (int rank = 0; rank < top_count; rank++)
    if (holders_[index(side, book[rank])] & self) own.push_back(book[rank]);

  bool any_level = anchor_live ? venue != anchor_ : unit(random) < settings_.join_share;
  int position = 0;
  if (any_level || own.empty()) {
    if (anchor_live && venue == anchor_) return Change{};
    position = book[std::uniform_int_distribution<int>(0, top_count - 1)(random)];
  } else {
    position = own[std::uniform_int_distribution<size_t>(0, own.size() - 1)(random)];
  }

  uint8_t holders = holders_[index(side, position)];
  uint32_t held = quantity_[index(side, position)][venue];
  if (!(holders & self)) return make(position, draw_quantity(0, random), false);
  bool shared = (holders & ~self) != 0;
  bool keep_anchor = anchor_live && venue == anchor_;
  if (shared && !keep_anchor && unit(random) < settings_.leave_share) return make(position, 0, false);
  return make(position, draw_quantity(held, random), false);
}

}  // namespace tb
