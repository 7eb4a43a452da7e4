// ============================================================================
// tb_book.hpp
// Feed handler book of the long-run traffic model
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <vector>

namespace tb {

// Every instrument side has a grid of price positions, 0 the best. A level
// exists on the grid while at least one venue holds a quantity there. Records
// act on the ten best levels only, so nearly every record changes the top
// ten. A small share of records inserts or deletes a level inside the top
// ten, which publishes two deltas instead of one, and that share sets the
// ratio of deltas to updates.
class FeedBook {
 public:
  static constexpr int GRID      = 24;
  static constexpr int TOP       = 10;
  static constexpr int VENUES    = 6;
  static constexpr int SIDES     = 1024;

  struct Change {
    bool     valid    = false;
    int      venue    = 0;
    int      side     = 0;          // instrument * 2 + side
    int      position = 0;
    uint32_t old_qty  = 0;
    uint32_t new_qty  = 0;
    bool     event    = false;      // inserts or deletes a level
  };

  struct Settings {
    int    target_levels = 14;      // book size the events steer to
    double event_share   = 0.067;   // share of records that insert or delete
    double leave_share   = 0.15;    // share of changes that leave a shared level
    double join_share    = 0.25;    // share of changes that join a level
    uint32_t max_quantity = 1000;
  };

  FeedBook();

  void configure(const Settings& settings) { settings_ = settings; }
  const Settings& settings() const { return settings_; }

  // Initial book of one side. With an anchor venue every level holds it.
  void fill_side(int side, uint32_t venue_mask, int anchor, std::mt19937_64& random);

  // One record of venue on side, empty when the venue has nothing to do there
  Change next(int venue, int side, std::mt19937_64& random);

  // A faulted venue leaves every level, as the purge removes it
  void remove_venue(int venue);

  void set_anchor(int anchor) { anchor_ = anchor; }
  void set_live(uint32_t mask) { live_mask_ = mask; }

  uint32_t quantity(int venue, int side, int position) const {
    return quantity_[index(side, position)][venue];
  }
  uint8_t holders(int side, int position) const { return holders_[index(side, position)]; }
  int levels(int side) const;

  void apply(const Change& change);

 private:
  static size_t index(int side, int position) {
    return static_cast<size_t>(side) * GRID + static_cast<size_t>(position);
  }

  uint32_t draw_quantity(uint32_t differ_from, std::mt19937_64& random) const;

  Settings settings_;
  int      anchor_    = -1;
  uint32_t live_mask_ = 0x3f;
  std::vector<uint8_t> holders_;
  std::vector<std::array<uint32_t, VENUES>> quantity_;
};

}  // namespace tb
