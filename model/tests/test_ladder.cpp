// ============================================================================
// test_ladder.cpp
// Ladder engine op and delta tests
// ============================================================================

#include "test_support.hpp"

using namespace cda;
using namespace test;

namespace {

// Levels at first, first + step, ... each held by one venue with quantity
// equal to its price divided by 10
void fill(Bench& bench, int venue, int side, int instrument, uint32_t first,
          uint32_t step, int count) {
  for (int i = 0; i < count; ++i) {
    uint32_t price = first + step * i;
    bench.update(venue, side, instrument, price, 0, price / 10);
  }
}

bool unchanged(const std::array<Slot, NUM_SLOTS>& before,
               const std::array<Slot, NUM_SLOTS>& after) {
  for (int i = 0; i < NUM_SLOTS; ++i)
    if (before[i].level != after[i].level ||
        before[i].generation != after[i].generation)
      return false;
  return true;
}

}  // namespace

// ============================================================================
// Insert and delete
// ============================================================================

TEST_CASE(ladder_insert_rank_and_slot) {
  Bench bench;

  // Bids, higher is better
  EngineResult first = bench.update(0, SIDE_BID, 4, 100, 0, 10);
  bench.update(0, SIDE_BID, 4, 300, 0, 30);
  bench.update(0, SIDE_BID, 4, 200, 0, 20);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 0).level, 100u, 10, 0x01, 2);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 1).level, 300u, 30, 0x01, 0);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 2).level, 200u, 20, 0x01, 1);
  CHECK_EQUAL(bench.slot(4, SIDE_BID, 3).level.valid, false);

  REQUIRE(first.request.has_value());
  CHECK_EQUAL(first.request->kind, SramRequestKind::Update);
  CHECK_EQUAL(first.request->venue, 0);
  CHECK_EQUAL(first.request->side, SIDE_BID);
  CHECK_EQUAL(first.request->instrument, 4);
  CHECK_EQUAL(first.request->slot, 0);
  CHECK_EQUAL(first.request->generation, 0);
  CHECK_EQUAL(first.request->bit_set, false);
  CHECK_EQUAL(first.request->new_qty, 10u);

  // Asks, lower is better
  bench.update(0, SIDE_ASK, 4, 100, 0, 10);
  bench.update(0, SIDE_ASK, 4, 300, 0, 30);
  bench.update(0, SIDE_ASK, 4, 200, 0, 20);
  CHECK_LEVEL(bench.slot(4, SIDE_ASK, 0).level, 100u, 10, 0x01, 0);
  CHECK_LEVEL(bench.slot(4, SIDE_ASK, 1).level, 300u, 30, 0x01, 2);
  CHECK_LEVEL(bench.slot(4, SIDE_ASK, 2).level, 200u, 20, 0x01, 1);

  // Delete, then lowest free slot
  EngineResult removal = bench.update(0, SIDE_BID, 4, 300, 30, 0);
  CHECK_EQUAL(bench.slot(4, SIDE_BID, 1).level.valid, false);
  CHECK_EQUAL(bench.slot(4, SIDE_BID, 1).generation, 1);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 2).level, 200u, 20, 0x01, 0);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 0).level, 100u, 10, 0x01, 1);
  REQUIRE(removal.request.has_value());
  CHECK_EQUAL(removal.request->slot, 1);
  CHECK_EQUAL(removal.request->generation, 0);
  CHECK_EQUAL(removal.request->bit_set, true);
  CHECK_EQUAL(removal.request->old_qty, 30u);
  CHECK_EQUAL(removal.request->new_qty, 0u);

  EngineResult reuse = bench.update(1, SIDE_BID, 4, 250, 0, 25);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 1).level, 250u, 25, 0x02, 0);
  CHECK_EQUAL(bench.slot(4, SIDE_BID, 1).generation, 1);
  REQUIRE(reuse.request.has_value());
  CHECK_EQUAL(reuse.request->slot, 1);
  CHECK_EQUAL(reuse.request->generation, 1);

  bench.update(1, SIDE_BID, 4, 150, 0, 15);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 3).level, 150u, 15, 0x02, 2);
  CHECK_LEVEL(bench.slot(4, SIDE_BID, 0).level, 100u, 10, 0x01, 3);

  std::vector<Level> levels = bench.ladders.levels(4, SIDE_BID);
  REQUIRE(levels.size() == 4);
  CHECK_EQUAL(levels[0].price, 250u);
  CHECK_EQUAL(levels[1].price, 200u);
  CHECK_EQUAL(levels[2].price, 150u);
  CHECK_EQUAL(levels[3].price, 100u);
}

TEST_CASE(ladder_aggregate_formula) {
  Bench bench;
  auto level = [&]() { return bench.slot(6, SIDE_BID, 0).level; };

  bench.update(0, SIDE_BID, 6, 500, 0, 100);
  CHECK_LEVEL(level(), 500u, 100, 0x01, 0);

  bench.update(2, SIDE_BID, 6, 500, 0, 40);
  CHECK_LEVEL(level(), 500u, 140, 0x05, 0);

  bench.update(0, SIDE_BID, 6, 500, 100, 70);
  CHECK_LEVEL(level(), 500u, 110, 0x05, 0);

  // The engine trusts the old quantity, and the SRAM finds any mismatch
  bench.update(0, SIDE_BID, 6, 500, 50, 60);
  CHECK_LEVEL(level(), 500u, 120, 0x05, 0);

  bench.update(2, SIDE_BID, 6, 500, 40, 0);
  CHECK_LEVEL(level(), 500u, 80, 0x01, 0);

  EngineResult removal = bench.update(0, SIDE_BID, 6, 500, 60, 0);
  CHECK_EQUAL(level().valid, false);
  REQUIRE(removal.completion.deltas.size() == 1);
  CHECK_DELTA(removal.completion.deltas[0], SIDE_BID, 6, 500u, 0, 0);
}

TEST_CASE(ladder_bit_clear_rule) {
  Bench bench;
  bench.update(0, SIDE_ASK, 8, 500, 0, 100);

  // Old quantity taken as 0 and written without compare
  EngineResult join = bench.update(3, SIDE_ASK, 8, 500, 40, 30);
  CHECK_LEVEL(bench.slot(8, SIDE_ASK, 0).level, 500u, 130, 0x09, 0);
  REQUIRE(join.request.has_value());
  CHECK_EQUAL(join.request->bit_set, false);
  CHECK_EQUAL(join.request->venue, 3);
  CHECK_EQUAL(join.request->slot, 0);
  CHECK_EQUAL(join.request->new_qty, 30u);

  EngineResult leave = bench.update(3, SIDE_ASK, 8, 500, 30, 0);
  CHECK_LEVEL(bench.slot(8, SIDE_ASK, 0).level, 500u, 100, 0x01, 0);
  REQUIRE(leave.request.has_value());
  CHECK_EQUAL(leave.request->bit_set, true);
  CHECK_EQUAL(leave.request->old_qty, 30u);
  CHECK_EQUAL(leave.request->new_qty, 0u);

  // Bit clear and new quantity 0 changes nothing and sends nothing
  EngineResult nothing = bench.update(4, SIDE_ASK, 8, 500, 25, 0);
  CHECK_LEVEL(bench.slot(8, SIDE_ASK, 0).level, 500u, 100, 0x01, 0);
  CHECK(!nothing.request.has_value());
  CHECK(nothing.completion.deltas.empty());

  // Absent price, zero quantity
  EngineResult absent = bench.update(4, SIDE_ASK, 8, 600, 25, 0);
  CHECK(!absent.request.has_value());
  CHECK_EQUAL(bench.slot(8, SIDE_ASK, 1).level.valid, false);

  // Absent price inserted
  EngineResult insert = bench.update(5, SIDE_ASK, 8, 700, 80, 20);
  CHECK_LEVEL(bench.slot(8, SIDE_ASK, 1).level, 700u, 20, 0x20, 1);
  REQUIRE(insert.request.has_value());
  CHECK_EQUAL(insert.request->bit_set, false);
  CHECK_EQUAL(insert.request->new_qty, 20u);
}

TEST_CASE(ladder_delete_closes_ranks) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 2, 100, 10, 5);     // ranks 140, 130, 120, 110, 100

  bench.update(0, SIDE_BID, 2, 120, 12, 0);
  CHECK_EQUAL(bench.slot(2, SIDE_BID, 2).level.valid, false);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 4).level, 140u, 14, 0x01, 0);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 3).level, 130u, 13, 0x01, 1);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 1).level, 110u, 11, 0x01, 2);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 0).level, 100u, 10, 0x01, 3);

  bench.update(0, SIDE_BID, 2, 140, 14, 0);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 3).level, 130u, 13, 0x01, 0);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 1).level, 110u, 11, 0x01, 1);
  CHECK_LEVEL(bench.slot(2, SIDE_BID, 0).level, 100u, 10, 0x01, 2);
  CHECK_EQUAL(bench.slot(2, SIDE_BID, 4).generation, 1);
  CHECK_EQUAL(bench.ladders.levels(2, SIDE_BID).size(), 3u);
}

TEST_CASE(ladder_generation_wraps) {
  Bench bench;
  for (int cycle = 0; cycle < 16; ++cycle) {
    EngineResult insert = bench.update(0, SIDE_BID, 1, 100, 0, 5);
    REQUIRE(insert.request.has_value());
    CHECK_EQUAL(insert.request->slot, 0);
    CHECK_EQUAL(insert.request->generation, cycle);

    EngineResult removal = bench.update(0, SIDE_BID, 1, 100, 5, 0);
    REQUIRE(removal.request.has_value());
    CHECK_EQUAL(removal.request->generation, cycle);
    CHECK_EQUAL(bench.slot(1, SIDE_BID, 0).generation, (cycle + 1) % 16);
  }
}

// ============================================================================
// Full ladder
// ============================================================================

TEST_CASE(ladder_eviction) {
  Bench bench;
  fill(bench, 1, SIDE_BID, 9, 1000, 1, 32);
  CHECK_LEVEL(bench.slot(9, SIDE_BID, 0).level, 1000u, 100, 0x02, 31);

  EngineResult insert = bench.update(2, SIDE_BID, 9, 2000, 0, 5);
  CHECK_EQUAL(insert.depth_drop, false);
  CHECK_LEVEL(bench.slot(9, SIDE_BID, 0).level, 2000u, 5, 0x04, 0);
  CHECK_EQUAL(bench.slot(9, SIDE_BID, 0).generation, 1);
  CHECK_LEVEL(bench.slot(9, SIDE_BID, 31).level, 1031u, 103, 0x02, 1);
  CHECK_LEVEL(bench.slot(9, SIDE_BID, 1).level, 1001u, 100, 0x02, 31);
  CHECK_EQUAL(bench.ladders.levels(9, SIDE_BID).size(), 32u);

  REQUIRE(insert.request.has_value());
  CHECK_EQUAL(insert.request->slot, 0);
  CHECK_EQUAL(insert.request->generation, 1);
  CHECK_EQUAL(insert.request->bit_set, false);

  // New level, then pushed-out level
  REQUIRE(insert.completion.deltas.size() == 2);
  CHECK_DELTA(insert.completion.deltas[0], SIDE_BID, 9, 2000u, 5, 0x04);
  CHECK_EQUAL(insert.completion.deltas[1].price, 1022u);
  CHECK_EQUAL(insert.completion.deltas[1].quantity, 0);

  // Ask eviction
  fill(bench, 1, SIDE_ASK, 9, 1000, 1, 32);
  EngineResult ask = bench.update(2, SIDE_ASK, 9, 999, 0, 7);
  CHECK_LEVEL(bench.slot(9, SIDE_ASK, 31).level, 999u, 7, 0x04, 0);
  CHECK_EQUAL(bench.slot(9, SIDE_ASK, 31).generation, 1);
  CHECK_LEVEL(bench.slot(9, SIDE_ASK, 30).level, 1030u, 103, 0x02, 31);
  CHECK_EQUAL(bench.ladders.depth_drop_count(), 0u);
  REQUIRE(ask.request.has_value());
  CHECK_EQUAL(ask.request->slot, 31);
  CHECK_EQUAL(ask.request->generation, 1);
}

TEST_CASE(ladder_depth_drop) {
  Bench bench;
  fill(bench, 1, SIDE_BID, 9, 1000, 1, 32);
  fill(bench, 1, SIDE_ASK, 9, 1000, 1, 32);
  auto bids = bench.ladders.slots(9, SIDE_BID);
  auto asks = bench.ladders.slots(9, SIDE_ASK);

  EngineResult bid = bench.update(2, SIDE_BID, 9, 999, 0, 5);
  CHECK_EQUAL(bid.depth_drop, true);
  CHECK(!bid.request.has_value());
  CHECK(bid.completion.deltas.empty());
  CHECK_EQUAL(bench.ladders.depth_drop_count(), 1u);
  CHECK(unchanged(bids, bench.ladders.slots(9, SIDE_BID)));

  EngineResult ask = bench.update(2, SIDE_ASK, 9, 1032, 0, 5);
  CHECK_EQUAL(ask.depth_drop, true);
  CHECK(!ask.request.has_value());
  CHECK_EQUAL(bench.ladders.depth_drop_count(), 2u);
  CHECK(unchanged(asks, bench.ladders.slots(9, SIDE_ASK)));

  // A zero quantity at an absent price is no insert, so no drop
  EngineResult zero = bench.update(2, SIDE_BID, 9, 998, 5, 0);
  CHECK_EQUAL(zero.depth_drop, false);
  CHECK_EQUAL(bench.ladders.depth_drop_count(), 2u);
}

// ============================================================================
// Delta order
// ============================================================================

TEST_CASE(ladder_delta_top_ten_change) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 3, 1000, 10, 12);   // rank 0 is 1110, rank 9 is 1020

  EngineResult change = bench.update(0, SIDE_BID, 3, 1080, 108, 50);
  REQUIRE(change.completion.deltas.size() == 1);
  CHECK_DELTA(change.completion.deltas[0], SIDE_BID, 3, 1080u, 50, 0x01);

  EngineResult join = bench.update(4, SIDE_BID, 3, 1020, 0, 8);
  REQUIRE(join.completion.deltas.size() == 1);
  CHECK_DELTA(join.completion.deltas[0], SIDE_BID, 3, 1020u, 110, 0x11);

  // Same quantity again is no change a consumer can see
  EngineResult same = bench.update(0, SIDE_BID, 3, 1080, 50, 50);
  CHECK(same.completion.deltas.empty());
}

TEST_CASE(ladder_delta_top_ten_delete) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 3, 1000, 10, 12);

  EngineResult removal = bench.update(0, SIDE_BID, 3, 1080, 108, 0);
  REQUIRE(removal.completion.deltas.size() == 2);
  CHECK_DELTA(removal.completion.deltas[0], SIDE_BID, 3, 1080u, 0, 0);
  CHECK_DELTA(removal.completion.deltas[1], SIDE_BID, 3, 1010u, 101, 0x01);

  // Ten levels, nothing moves up
  Bench small;
  fill(small, 0, SIDE_ASK, 3, 1000, 10, 10);
  EngineResult only = small.update(0, SIDE_ASK, 3, 1000, 100, 0);
  REQUIRE(only.completion.deltas.size() == 1);
  CHECK_DELTA(only.completion.deltas[0], SIDE_ASK, 3, 1000u, 0, 0);
}

TEST_CASE(ladder_delta_insert_in_top_ten) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 3, 1000, 10, 12);

  EngineResult insert = bench.update(2, SIDE_BID, 3, 1055, 0, 9);
  CHECK_EQUAL(bench.ladders.levels(3, SIDE_BID).at(6).price, 1055u);
  REQUIRE(insert.completion.deltas.size() == 2);
  CHECK_DELTA(insert.completion.deltas[0], SIDE_BID, 3, 1055u, 9, 0x04);
  CHECK_EQUAL(insert.completion.deltas[1].kind, DeltaKind::Level);
  CHECK_EQUAL(insert.completion.deltas[1].price, 1020u);
  CHECK_EQUAL(insert.completion.deltas[1].quantity, 0);

  // Rank 9 itself
  EngineResult last = bench.update(2, SIDE_BID, 3, 1035, 0, 4);
  REQUIRE(last.completion.deltas.size() == 2);
  CHECK_DELTA(last.completion.deltas[0], SIDE_BID, 3, 1035u, 4, 0x04);
  CHECK_EQUAL(last.completion.deltas[1].price, 1030u);
  CHECK_EQUAL(last.completion.deltas[1].quantity, 0);

  // Nine levels, nothing pushed out
  Bench nine;
  fill(nine, 0, SIDE_ASK, 3, 1000, 10, 9);
  EngineResult short_ladder = nine.update(1, SIDE_ASK, 3, 995, 0, 3);
  REQUIRE(short_ladder.completion.deltas.size() == 1);
  CHECK_DELTA(short_ladder.completion.deltas[0], SIDE_ASK, 3, 995u, 3, 0x02);
}

TEST_CASE(ladder_delta_below_top_ten) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 3, 1000, 10, 12);   // rank 10 is 1010, rank 11 is 1000

  EngineResult change = bench.update(0, SIDE_BID, 3, 1010, 101, 7);
  CHECK(change.completion.deltas.empty());
  CHECK_EQUAL(bench.ladders.levels(3, SIDE_BID).at(10).quantity, 7);

  EngineResult insert = bench.update(1, SIDE_BID, 3, 1015, 0, 6);
  CHECK(insert.completion.deltas.empty());
  CHECK_EQUAL(bench.ladders.levels(3, SIDE_BID).at(10).price, 1015u);

  EngineResult removal = bench.update(0, SIDE_BID, 3, 1000, 100, 0);
  CHECK(removal.completion.deltas.empty());
  CHECK_EQUAL(bench.ladders.levels(3, SIDE_BID).size(), 12u);

  CHECK_EQUAL(removal.completion.kind, OpKind::Update);
  CHECK_EQUAL(removal.completion.merge_seq, bench.next_seq - 1);
}

// ============================================================================
// CORRECT
// ============================================================================

TEST_CASE(ladder_correct_fresh_and_stale) {
  Bench bench;
  bench.update(0, SIDE_BID, 12, 500, 0, 100);

  EngineResult fresh = bench.apply(make_correct(SIDE_BID, 12, 0, 0, 20));
  CHECK_EQUAL(fresh.correct_stale, false);
  CHECK_EQUAL(fresh.completion.kind, OpKind::Correct);
  CHECK_LEVEL(bench.slot(12, SIDE_BID, 0).level, 500u, 120, 0x01, 0);
  REQUIRE(fresh.completion.deltas.size() == 1);
  CHECK_DELTA(fresh.completion.deltas[0], SIDE_BID, 12, 500u, 120, 0x01);

  bench.apply(make_correct(SIDE_BID, 12, 0, 0, -30));
  CHECK_EQUAL(bench.slot(12, SIDE_BID, 0).level.quantity, 90);

  // Wrong generation
  EngineResult stale = bench.apply(make_correct(SIDE_BID, 12, 0, 1, 20));
  CHECK_EQUAL(stale.correct_stale, true);
  CHECK(stale.completion.deltas.empty());
  CHECK_EQUAL(bench.slot(12, SIDE_BID, 0).level.quantity, 90);
  CHECK_EQUAL(bench.ladders.correct_stale_count(), 1u);

  // Free slot, matching generation
  EngineResult empty = bench.apply(make_correct(SIDE_BID, 12, 5, 0, 20));
  CHECK_EQUAL(empty.correct_stale, true);
  CHECK_EQUAL(bench.slot(12, SIDE_BID, 5).level.valid, false);

  // Reused slot
  bench.update(0, SIDE_BID, 12, 500, 100, 0);
  bench.update(1, SIDE_BID, 12, 505, 0, 40);
  EngineResult reused = bench.apply(make_correct(SIDE_BID, 12, 0, 0, 20));
  CHECK_EQUAL(reused.correct_stale, true);
  CHECK_LEVEL(bench.slot(12, SIDE_BID, 0).level, 505u, 40, 0x02, 0);
  CHECK_EQUAL(bench.ladders.correct_stale_count(), 3u);
}

TEST_CASE(ladder_correct_after_generation_wrap) {
  Bench bench;
  EngineResult first = bench.update(0, SIDE_BID, 14, 500, 0, 100);
  REQUIRE(first.request.has_value());
  const SramRequest held = *first.request;
  CHECK_EQUAL(held.epoch, 0);
  CHECK_EQUAL(held.stamp, 0);

  // Sixteen reuses of slot 0 bring its generation back round and raise the
  // epoch of slots 0 to 7 once
  uint32_t price = 500;
  for (int round = 0; round < 16; ++round) {
    bench.update(0, SIDE_BID, 14, price, 100, 0);
    bench.update(0, SIDE_BID, 14, price + 1, 0, 100);
    ++price;
  }
  CHECK_EQUAL(bench.slot(14, SIDE_BID, 0).generation, held.generation);
  CHECK_EQUAL(bench.ladders.epoch(14, SIDE_BID, 0), 1);
  CHECK_EQUAL(bench.ladders.epoch(14, SIDE_BID, 1), 0);
  CHECK_EQUAL(bench.ladders.wrap_count(SIDE_BID), 1u);

  // The old CORRECT matches the generation and is still refused
  EngineResult old = bench.apply(make_correct(SIDE_BID, 14, 0, held.generation, 20,
                                              held.epoch, held.stamp));
  CHECK_EQUAL(old.correct_unsure, true);
  CHECK_EQUAL(old.correct_stale, false);
  CHECK(old.completion.deltas.empty());
  CHECK_EQUAL(bench.slot(14, SIDE_BID, 0).level.quantity, 100);
  CHECK_EQUAL(bench.ladders.correct_unsure_count(), 1u);

  // With the new epoch and stamp it is applied
  EngineResult fresh = bench.apply(make_correct(SIDE_BID, 14, 0, held.generation, 20, 1, 1));
  CHECK_EQUAL(fresh.correct_unsure, false);
  CHECK_EQUAL(bench.slot(14, SIDE_BID, 0).level.quantity, 120);

  // Fifteen more epoch rises leave a CORRECT stamped at 1 young, the
  // sixteenth makes it unsure
  bench.update(0, SIDE_BID, 15, 600, 0, 100);
  for (int round = 0; round < 15 * 16; ++round) {
    bench.update(0, SIDE_BID, 15, 600 + uint32_t(round), 100, 0);
    bench.update(0, SIDE_BID, 15, 601 + uint32_t(round), 0, 100);
  }
  CHECK_EQUAL(bench.ladders.wrap_count(SIDE_BID), 16u);
  CHECK_EQUAL(bench.apply(make_correct(SIDE_BID, 14, 0, held.generation, 1, 1, 1)).correct_unsure,
              false);
  for (int round = 15 * 16; round < 16 * 16; ++round) {
    bench.update(0, SIDE_BID, 15, 600 + uint32_t(round), 100, 0);
    bench.update(0, SIDE_BID, 15, 601 + uint32_t(round), 0, 100);
  }
  CHECK_EQUAL(bench.ladders.wrap_count(SIDE_BID), 17u);
  CHECK_EQUAL(bench.apply(make_correct(SIDE_BID, 14, 0, held.generation, 1, 1, 1)).correct_unsure,
              true);
  CHECK_EQUAL(bench.ladders.correct_unsure_count(), 2u);
}

TEST_CASE(ladder_correct_negative_published_zero) {
  Bench bench;
  bench.update(0, SIDE_ASK, 12, 500, 0, 100);

  EngineResult below = bench.apply(make_correct(SIDE_ASK, 12, 0, 0, -150));
  CHECK_EQUAL(bench.slot(12, SIDE_ASK, 0).level.quantity, -50);
  REQUIRE(below.completion.deltas.size() == 1);
  CHECK_DELTA(published(below.completion.deltas[0]), SIDE_ASK, 12, 500u, 0, 0x01);

  // Still negative, no delta
  EngineResult further = bench.apply(make_correct(SIDE_ASK, 12, 0, 0, -10));
  CHECK_EQUAL(bench.slot(12, SIDE_ASK, 0).level.quantity, -60);
  CHECK(further.completion.deltas.empty());

  EngineResult back = bench.apply(make_correct(SIDE_ASK, 12, 0, 0, 80));
  REQUIRE(back.completion.deltas.size() == 1);
  CHECK_DELTA(published(back.completion.deltas[0]), SIDE_ASK, 12, 500u, 20, 0x01);

  CHECK(view_of(bench.ladders.top_ten(12, SIDE_ASK)) ==
        (SideView{{500u, {20u, uint8_t(0x01)}}}));
}

TEST_CASE(ladder_correct_below_top_ten) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 3, 1000, 10, 12);   // slot 0 holds 1000 at rank 11

  EngineResult correct = bench.apply(make_correct(SIDE_BID, 3, 0, 0, 5));
  CHECK_EQUAL(correct.correct_stale, false);
  CHECK(correct.completion.deltas.empty());
  CHECK_EQUAL(bench.slot(3, SIDE_BID, 0).level.quantity, 105);
}

// ============================================================================
// PURGE, READ, CLEAR and FENCE
// ============================================================================

TEST_CASE(ladder_purge_one_venue) {
  Bench bench;
  bench.update(1, SIDE_BID, 11, 900, 0, 50);   // slot 0
  bench.update(2, SIDE_BID, 11, 900, 0, 30);
  bench.update(1, SIDE_BID, 11, 890, 0, 40);   // slot 1
  bench.update(2, SIDE_BID, 11, 880, 0, 25);   // slot 2
  bench.update(1, SIDE_BID, 11, 870, 0, 10);   // slot 3
  bench.update(3, SIDE_BID, 11, 870, 0, 5);
  bench.update(1, SIDE_BID, 11, 860, 0, 7);    // slot 4

  // Stored words, with slot 0 differing from what the venue reported
  std::array<uint32_t, NUM_SLOTS> words;
  words.fill(777);
  words[0] = 45;
  words[1] = 40;
  words[2] = 999;
  words[3] = 10;
  words[4] = 7;

  EngineResult purge = bench.apply(make_purge(1, SIDE_BID, 11, words));
  CHECK_LEVEL(bench.slot(11, SIDE_BID, 0).level, 900u, 35, 0x04, 0);
  CHECK_EQUAL(bench.slot(11, SIDE_BID, 1).level.valid, false);
  CHECK_EQUAL(bench.slot(11, SIDE_BID, 1).generation, 1);
  CHECK_LEVEL(bench.slot(11, SIDE_BID, 2).level, 880u, 25, 0x04, 1);
  CHECK_LEVEL(bench.slot(11, SIDE_BID, 3).level, 870u, 5, 0x08, 2);
  CHECK_EQUAL(bench.slot(11, SIDE_BID, 4).level.valid, false);
  CHECK_EQUAL(bench.slot(11, SIDE_BID, 4).generation, 1);
  CHECK_EQUAL(bench.slot(11, SIDE_BID, 2).generation, 0);

  const Completion& done = purge.completion;
  CHECK_EQUAL(done.kind, OpKind::Purge);
  CHECK_EQUAL(done.changed, true);
  CHECK(done.deltas.empty());
  CHECK_LEVEL(done.levels[0], 900u, 35, 0x04, 0);
  CHECK_LEVEL(done.levels[1], 880u, 25, 0x04, 1);
  CHECK_LEVEL(done.levels[2], 870u, 5, 0x08, 2);
  for (int rank = 3; rank < TOP_LEVELS; ++rank)
    CHECK_EQUAL(done.levels[rank].valid, false);
}

TEST_CASE(ladder_purge_below_top_ten) {
  Bench bench;
  fill(bench, 0, SIDE_ASK, 7, 1000, 10, 11);   // rank 10 is 1100 in slot 10
  bench.update(3, SIDE_ASK, 7, 1100, 0, 9);
  bench.update(3, SIDE_ASK, 7, 1110, 0, 9);    // slot 11, rank 11

  std::array<uint32_t, NUM_SLOTS> words{};
  words[10] = 9;
  words[11] = 9;
  EngineResult purge = bench.apply(make_purge(3, SIDE_ASK, 7, words));
  CHECK_EQUAL(purge.completion.changed, false);
  CHECK_LEVEL(bench.slot(7, SIDE_ASK, 10).level, 1100u, 110, 0x01, 10);
  CHECK_EQUAL(bench.slot(7, SIDE_ASK, 11).level.valid, false);
  CHECK_LEVEL(purge.completion.levels[9], 1090u, 109, 0x01, 9);

  // Venue holding nothing
  EngineResult idle = bench.apply(make_purge(5, SIDE_ASK, 7, words));
  CHECK_EQUAL(idle.completion.changed, false);
  CHECK_EQUAL(bench.ladders.levels(7, SIDE_ASK).size(), 11u);
}

TEST_CASE(ladder_read) {
  Bench bench;
  fill(bench, 2, SIDE_BID, 20, 1000, 10, 12);
  fill(bench, 2, SIDE_ASK, 20, 1000, 10, 3);
  auto bids = bench.ladders.slots(20, SIDE_BID);

  EngineResult read = bench.apply(make_read(SIDE_BID, 20, ReadOrigin::Host));
  CHECK_EQUAL(read.completion.kind, OpKind::Read);
  CHECK_EQUAL(read.completion.origin, ReadOrigin::Host);
  CHECK_EQUAL(read.completion.changed, false);
  CHECK(!read.request.has_value());
  for (int rank = 0; rank < TOP_LEVELS; ++rank) {
    uint32_t price = 1110 - 10 * rank;
    CHECK_LEVEL(read.completion.levels[rank], price, static_cast<int32_t>(price / 10),
                0x04, rank);
  }
  CHECK(unchanged(bids, bench.ladders.slots(20, SIDE_BID)));

  EngineResult asks = bench.apply(make_read(SIDE_ASK, 20, ReadOrigin::Refresh));
  CHECK_LEVEL(asks.completion.levels[0], 1000u, 100, 0x04, 0);
  CHECK_LEVEL(asks.completion.levels[2], 1020u, 102, 0x04, 2);
  for (int rank = 3; rank < TOP_LEVELS; ++rank)
    CHECK_EQUAL(asks.completion.levels[rank].valid, false);
}

TEST_CASE(ladder_clear) {
  Bench bench;
  fill(bench, 0, SIDE_BID, 30, 1000, 10, 3);
  bench.update(0, SIDE_BID, 30, 1010, 101, 0);   // slot 1 freed, generation 1

  EngineResult clear = bench.apply(make_clear(SIDE_BID, 30));
  CHECK_EQUAL(clear.completion.kind, OpKind::Clear);
  CHECK_EQUAL(clear.completion.changed, true);
  CHECK(bench.ladders.levels(30, SIDE_BID).empty());
  CHECK_EQUAL(bench.slot(30, SIDE_BID, 0).generation, 1);
  CHECK_EQUAL(bench.slot(30, SIDE_BID, 1).generation, 1);
  CHECK_EQUAL(bench.slot(30, SIDE_BID, 2).generation, 1);
  CHECK_EQUAL(bench.slot(30, SIDE_BID, 3).generation, 0);
  for (int rank = 0; rank < TOP_LEVELS; ++rank)
    CHECK_EQUAL(clear.completion.levels[rank].valid, false);

  EngineResult again = bench.apply(make_clear(SIDE_BID, 30));
  CHECK_EQUAL(again.completion.changed, false);
  CHECK_EQUAL(bench.slot(30, SIDE_BID, 0).generation, 1);
}

TEST_CASE(ladder_fence) {
  Bench bench;
  fill(bench, 4, SIDE_ASK, 0, 1000, 10, 4);
  auto asks = bench.ladders.slots(0, SIDE_ASK);

  EngineResult fence = bench.apply(make_fence(4, SIDE_ASK));
  CHECK_EQUAL(fence.completion.kind, OpKind::Fence);
  CHECK(fence.completion.deltas.empty());
  CHECK(unchanged(asks, bench.ladders.slots(0, SIDE_ASK)));
  REQUIRE(fence.request.has_value());
  CHECK_EQUAL(fence.request->kind, SramRequestKind::Fence);
  CHECK_EQUAL(fence.request->venue, 4);
}

TEST_CASE(ladder_top_ten_history) {
  Bench bench;
  bench.update(0, SIDE_BID, 40, 100, 0, 10);    // seq 0
  bench.update(0, SIDE_BID, 40, 110, 0, 11);    // seq 1
  bench.update(0, SIDE_ASK, 40, 200, 0, 20);    // seq 2
  bench.update(0, SIDE_BID, 40, 100, 10, 0);    // seq 3

  TopTen at_zero = bench.ladders.top_ten_at(40, SIDE_BID, 0);
  CHECK_LEVEL(at_zero[0], 100u, 10, 0x01, 0);
  CHECK_EQUAL(at_zero[1].valid, false);

  TopTen at_two = bench.ladders.top_ten_at(40, SIDE_BID, 2);
  CHECK_LEVEL(at_two[0], 110u, 11, 0x01, 0);
  CHECK_LEVEL(at_two[1], 100u, 10, 0x01, 1);

  TopTen at_three = bench.ladders.top_ten_at(40, SIDE_BID, 3);
  CHECK_LEVEL(at_three[0], 110u, 11, 0x01, 0);
  CHECK_EQUAL(at_three[1].valid, false);

  std::optional<OpRecord> record = bench.ladders.op_at(2);
  REQUIRE(record.has_value());
  CHECK_EQUAL(record->kind, OpKind::Update);
  CHECK_EQUAL(record->side, SIDE_ASK);
  CHECK_EQUAL(record->instrument, 40);
  CHECK(bench.ladders.last_seq() == std::optional<uint64_t>(3));
}

// ============================================================================
// Merge sequence numbers
// ============================================================================

TEST_CASE(seq_extender_wraps) {
  SeqExtender extender;
  CHECK_EQUAL(extender.extend(5), 5u);
  CHECK_EQUAL(extender.extend(0x8000), 0x8000u);
  CHECK_EQUAL(extender.extend(0xFFFF), 0xFFFFu);
  CHECK_EQUAL(extender.extend(0x0002), 0x10002u);
  CHECK_EQUAL(extender.extend(0x7000), 0x17000u);
  CHECK_EQUAL(extender.highest(), 0x17000u);

  // After an engine reset the count restarts at 0 above everything so far
  extender.restart();
  uint64_t after = extender.extend(0);
  CHECK(after > 0x17000u);
  CHECK_EQUAL(after & 0xFFFF, 0u);
  CHECK_EQUAL(extender.extend(1), after + 1);
}
