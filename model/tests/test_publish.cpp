// ============================================================================
// test_publish.cpp
// Publish frame, consumer book and conflation checker tests
// ============================================================================

#include "test_support.hpp"

#include <map>
#include <utility>

using namespace cda;
using namespace test;

namespace {

using Stream = std::vector<std::pair<Delta, uint64_t>>;

PublishAddress publish_address() {
  PublishAddress address;
  address.destination_mac  = 0x01005E000101ull;
  address.source_mac       = 0x020000000A01ull;
  address.source_ip        = 0x0A000001;
  address.destination_ip   = 0xEF000101;
  address.source_port      = 40000;
  address.destination_port = 40001;
  return address;
}

bool same_deltas(const std::vector<Delta>& a, const std::vector<Delta>& b) {
  if (a.size() != b.size())
    return false;
  for (size_t i = 0; i < a.size(); ++i)
    if (a[i] != b[i])
      return false;
  return true;
}

// Ops on instrument 7, with one on instrument 8 at the end. Merge numbers
// 6 and 7 are the bid and ask READs of a refresh.
struct Scenario {
  Bench bench;
  std::vector<std::vector<Delta>> deltas;
  TopTen bid_refresh{};
  TopTen ask_refresh{};

  Scenario() {
    record(bench.update(0, SIDE_BID, 7, 100, 0, 10));     // 0
    record(bench.update(0, SIDE_BID, 7, 101, 0, 20));     // 1
    record(bench.update(1, SIDE_ASK, 7, 200, 0, 30));     // 2
    record(bench.update(0, SIDE_BID, 7, 100, 10, 15));    // 3
    record(bench.update(1, SIDE_ASK, 7, 200, 30, 0));     // 4
    record(bench.update(2, SIDE_BID, 7, 102, 0, 5));      // 5
    EngineResult bid = bench.apply(make_read(SIDE_BID, 7, ReadOrigin::Refresh));
    EngineResult ask = bench.apply(make_read(SIDE_ASK, 7, ReadOrigin::Refresh));
    bid_refresh = bid.completion.levels;
    ask_refresh = ask.completion.levels;
    deltas.push_back({});
    deltas.push_back({});
    record(bench.update(0, SIDE_BID, 7, 101, 20, 0));     // 8
    record(bench.update(3, SIDE_BID, 8, 50, 0, 4));       // 9
  }

  void record(const EngineResult& result) {
    deltas.push_back(published_all(result.completion.deltas));
  }

  void add(Stream& stream, uint64_t seq) const {
    for (const auto& delta : deltas.at(seq))
      stream.push_back({delta, seq});
  }

  static void add_refresh(Stream& stream, int side, const TopTen& levels, uint64_t seq) {
    stream.push_back({clear_delta(side, 7), seq});
    for (const auto& level : levels)
      if (level.valid)
        stream.push_back({level_delta(side, 7, level.price, level.quantity, level.map), seq});
  }

  // Ops 2 to 5 replaced by a refresh of both sides
  Stream conflated() const {
    Stream stream;
    add(stream, 0);
    add(stream, 1);
    add_refresh(stream, SIDE_BID, bid_refresh, 6);
    add_refresh(stream, SIDE_ASK, ask_refresh, 7);
    add(stream, 8);
    add(stream, 9);
    return stream;
  }

  bool accepted(const Stream& stream) const {
    ConflationChecker checker(bench.ladders);
    for (const auto& [delta, seq] : stream)
      checker.publish(delta, seq);
    checker.finish(9);
    return checker.ok();
  }
};

}  // namespace

// ============================================================================
// Publish frame
// ============================================================================

TEST_CASE(publish_frame_layout) {
  PublishFrame frame;
  frame.port      = 1;
  frame.frame_seq = 0x01020304;
  frame.deltas.push_back(level_delta(SIDE_ASK, 0x1FF, PRICE_MAX, 0x12345678, 0x2A));
  frame.deltas.push_back(clear_delta(SIDE_BID, 3));
  PublishAddress address = publish_address();
  Bytes bytes = encode_publish_frame(frame, address);

  // Ethernet, IPv4 and UDP
  REQUIRE(bytes.size() == 14 + 20 + 8 + 8 + 2 * 10 + 4u);
  for (int i = 0; i < 6; ++i) {
    CHECK_EQUAL(bytes[i], static_cast<uint8_t>(address.destination_mac >> (40 - 8 * i)));
    CHECK_EQUAL(bytes[6 + i], static_cast<uint8_t>(address.source_mac >> (40 - 8 * i)));
  }
  CHECK_EQUAL(get_be(bytes, ETHERTYPE_AT, 2), 0x0800u);
  CHECK_EQUAL(bytes[IP_AT], 0x45);
  CHECK_EQUAL(get_be(bytes, IP_LENGTH_AT, 2), 20u + 8 + 8 + 20);
  CHECK_EQUAL(get_be(bytes, IP_ID_AT, 2), 0u);
  CHECK_EQUAL(get_be(bytes, IP_FLAGS_AT, 2), 0x4000u);
  CHECK_EQUAL(bytes[IP_TTL_AT], 64);
  CHECK_EQUAL(bytes[IP_PROTOCOL_AT], 17);
  CHECK_EQUAL(get_be(bytes, 26, 4), address.source_ip);
  CHECK_EQUAL(get_be(bytes, 30, 4), address.destination_ip);
  CHECK_EQUAL(get_be(bytes, UDP_AT, 2), address.source_port);
  CHECK_EQUAL(get_be(bytes, UDP_AT + 2, 2), address.destination_port);
  CHECK_EQUAL(get_be(bytes, UDP_LENGTH_AT, 2), 8u + 8 + 20);
  CHECK_EQUAL(get_be(bytes, UDP_CHECKSUM_AT, 2), 0u);

  // Publish header
  CHECK_EQUAL(bytes[PAYLOAD_AT + 0], 1);
  CHECK_EQUAL(bytes[PAYLOAD_AT + 1], 1);
  CHECK_EQUAL(bytes[PAYLOAD_AT + 2], 2);
  CHECK_EQUAL(bytes[PAYLOAD_AT + 3], 0);
  CHECK_EQUAL(get_be(bytes, PAYLOAD_AT + 4, 4), 0x01020304u);

  // Deltas: kind 2, side 1, map 6, instrument 9, price 28, quantity 31 and
  // reserved 3 bits, most significant first
  const uint8_t level_bytes[10] = {0x75, 0x7F, 0xFF, 0xFF, 0xFF, 0xFC,
                                   0x91, 0xA2, 0xB3, 0xC0};
  const uint8_t clear_bytes[10] = {0x80, 0x00, 0xC0, 0x00, 0x00, 0x00,
                                   0x00, 0x00, 0x00, 0x00};
  size_t first = PAYLOAD_AT + 8;
  for (size_t i = 0; i < 10; ++i) {
    CHECK_EQUAL(bytes[first + i], level_bytes[i]);
    CHECK_EQUAL(bytes[first + 10 + i], clear_bytes[i]);
  }

  // Checksums
  CHECK_EQUAL(frame_fcs(bytes), crc32(bytes.data(), bytes.size() - 4));
  Bytes resealed = bytes;
  reseal(resealed);
  CHECK(resealed == bytes);
}

TEST_CASE(publish_shortest_frame_unpadded) {
  PublishFrame frame;
  frame.deltas.push_back(level_delta(SIDE_ASK, 511, PRICE_MAX, PUBLISH_QTY_MAX, 0x3F));
  Bytes bytes = encode_publish_frame(frame, publish_address());
  CHECK_EQUAL(bytes.size(), size_t(MIN_FRAME_BYTES));
  CHECK_EQUAL(get_be(bytes, UDP_LENGTH_AT, 2) - 8, 18u);

  PublishDecoder decoder(0);
  PublishFrame out;
  REQUIRE(decoder.decode(bytes, out));
  CHECK(same_deltas(out.deltas, frame.deltas));
}

TEST_CASE(publish_round_trip) {
  PublishAddress address = publish_address();
  PublishDecoder decoder(0);
  decoder.set_address(address);

  PublishFrame first;
  first.port = 0;
  for (int i = 0; i < MAX_PUBLISH_DELTAS; ++i)
    first.deltas.push_back(level_delta(i & 1, 500 - i, 1000 + i, 10 * i, i & 0x3F));
  first.deltas[5] = clear_delta(SIDE_ASK, 511);

  PublishFrame second;
  second.port      = 0;
  second.frame_seq = 1;
  second.deltas.push_back(level_delta(SIDE_BID, 0, 0, 0, 0));

  PublishFrame out;
  REQUIRE(decoder.decode(encode_publish_frame(first, address), out));
  CHECK_EQUAL(out.port, 0);
  CHECK_EQUAL(out.frame_seq, 0u);
  CHECK(same_deltas(out.deltas, first.deltas));

  REQUIRE(decoder.decode(encode_publish_frame(second, address), out));
  CHECK_EQUAL(out.frame_seq, 1u);
  CHECK(same_deltas(out.deltas, second.deltas));
  CHECK_EQUAL(decoder.next_seq(), 2u);
  CHECK_EQUAL(decoder.frames(), 2u);
  CHECK(decoder.errors().empty());

  // Transmit reset restarts frame_seq
  decoder.reset();
  CHECK(decoder.decode(encode_publish_frame(first, address), out));
  CHECK_EQUAL(decoder.next_seq(), 1u);
}

TEST_CASE(publish_decoder_rejects) {
  PublishAddress address = publish_address();
  PublishFrame frame;
  frame.port = 1;
  frame.deltas.push_back(level_delta(SIDE_BID, 9, 100, 5, 1));
  Bytes good = encode_publish_frame(frame, address);
  PublishFrame out;

  Bytes fcs = good;
  fcs[PAYLOAD_AT + 10] ^= 0x01;
  PublishDecoder fcs_decoder(1);
  CHECK(!fcs_decoder.decode(fcs, out));

  Bytes checksum = good;
  checksum[IP_CHECKSUM_AT] ^= 0x01;
  uint32_t crc = crc32(checksum.data(), checksum.size() - 4);
  for (int i = 0; i < 4; ++i)
    checksum[checksum.size() - 4 + i] = static_cast<uint8_t>(crc >> (8 * i));
  PublishDecoder checksum_decoder(1);
  CHECK(!checksum_decoder.decode(checksum, out));

  PublishDecoder wrong_port(0);
  CHECK(!wrong_port.decode(good, out));

  frame.frame_seq = 1;
  PublishDecoder skipped(1);
  CHECK(!skipped.decode(encode_publish_frame(frame, address), out));

  PublishAddress other = address;
  other.destination_ip ^= 1;
  PublishDecoder wrong_address(1);
  wrong_address.set_address(other);
  CHECK(!wrong_address.decode(good, out));

  // Header and delta fields, each edited alone and resealed
  struct Edit {
    size_t  at;
    uint8_t value;
  };
  const Edit edits[] = {
      {IP_TTL_AT, 63},                 // TTL 64
      {UDP_CHECKSUM_AT + 1, 0x01},     // UDP checksum 0
      {PAYLOAD_AT + 0, 2},             // version 1
      {PAYLOAD_AT + 2, 2},             // count against lengths
      {PAYLOAD_AT + 3, 1},             // flags 0
      {PAYLOAD_AT + 8, 0xC0},          // kind 3
      {PAYLOAD_AT + 8, 0x00},          // kind 0
      {PAYLOAD_AT + 17, 0x01},         // reserved bits 0
  };
  for (const auto& edit : edits) {
    Bytes edited = good;
    edited[edit.at] = edit.value;
    reseal(edited);
    PublishDecoder decoder(1);
    if (decoder.decode(edited, out))
      record_failure(__FILE__, __LINE__, "accepted byte " + std::to_string(edit.at) +
                                             " = " + std::to_string(edit.value));
  }

  PublishDecoder accepts(1);
  accepts.set_address(address);
  CHECK(accepts.decode(good, out));
}

// ============================================================================
// Consumer book
// ============================================================================

TEST_CASE(consumer_book_rules) {
  ConsumerBook book;
  book.apply(level_delta(SIDE_BID, 5, 100, 10, 0x01));
  book.apply(level_delta(SIDE_BID, 5, 101, 20, 0x02));
  book.apply(level_delta(SIDE_ASK, 5, 110, 7, 0x04));
  CHECK(book.side(5, SIDE_BID) ==
        (SideView{{100u, {10u, uint8_t(0x01)}}, {101u, {20u, uint8_t(0x02)}}}));

  // Quantity 0 removes, nonzero replaces quantity and map
  book.apply(level_delta(SIDE_BID, 5, 100, 0, 0));
  book.apply(level_delta(SIDE_BID, 5, 101, 25, 0x03));
  CHECK(book.side(5, SIDE_BID) == (SideView{{101u, {25u, uint8_t(0x03)}}}));

  // CLEAR empties one side, then the levels follow
  book.apply(clear_delta(SIDE_BID, 5));
  CHECK(book.side(5, SIDE_BID).empty());
  CHECK_EQUAL(book.side(5, SIDE_ASK).size(), 1u);
  book.apply(level_delta(SIDE_BID, 5, 99, 3, 0x20));
  CHECK(book.side(5, SIDE_BID) == (SideView{{99u, {3u, uint8_t(0x20)}}}));
  CHECK(book.side(6, SIDE_BID).empty());

  CHECK_EQUAL(book.missing_removals(), 0u);
  book.apply(level_delta(SIDE_ASK, 5, 300, 0, 0));
  CHECK_EQUAL(book.missing_removals(), 1u);
}

// ============================================================================
// Conflation checker
// ============================================================================

TEST_CASE(conflation_checker_accepts_full_stream) {
  Scenario scenario;
  Stream stream;
  for (uint64_t seq = 0; seq < scenario.deltas.size(); ++seq)
    scenario.add(stream, seq);
  CHECK_EQUAL(stream.size(), 8u);
  CHECK(scenario.accepted(stream));
}

TEST_CASE(conflation_checker_accepts_conflated) {
  Scenario scenario;

  // Bid top ten at the READ is 102, 101 and 100, and the ask side is empty
  CHECK_LEVEL(scenario.bid_refresh[0], 102u, 5, 0x04, 0);
  CHECK_LEVEL(scenario.bid_refresh[1], 101u, 20, 0x01, 1);
  CHECK_LEVEL(scenario.bid_refresh[2], 100u, 15, 0x01, 2);
  CHECK_EQUAL(scenario.ask_refresh[0].valid, false);

  ConflationChecker checker(scenario.bench.ladders);
  for (const auto& [delta, seq] : scenario.conflated())
    checker.publish(delta, seq);
  checker.finish(9);
  CHECK(checker.ok());
  CHECK(checker.book().side(7, SIDE_BID) ==
        (SideView{{102u, {5u, uint8_t(0x04)}}, {100u, {15u, uint8_t(0x01)}}}));
  CHECK(checker.book().side(7, SIDE_ASK).empty());
}

TEST_CASE(conflation_checker_rejects_reordered) {
  Scenario scenario;
  Stream stream = scenario.conflated();
  REQUIRE(stream[0].second == 0 && stream[1].second == 1);
  std::swap(stream[0], stream[1]);
  CHECK(!scenario.accepted(stream));
}

TEST_CASE(conflation_checker_rejects_dropped) {
  Scenario scenario;
  Stream stream;
  for (uint64_t seq = 0; seq < scenario.deltas.size(); ++seq)
    if (seq != 3)
      scenario.add(stream, seq);
  CHECK(!scenario.accepted(stream));

  // Last delta lost
  Stream tail;
  for (uint64_t seq = 0; seq < 9; ++seq)
    scenario.add(tail, seq);
  CHECK(!scenario.accepted(tail));
}

TEST_CASE(conflation_checker_rejects_wrong_refresh) {
  Scenario scenario;

  Stream wrong_quantity = scenario.conflated();
  bool edited = false;
  for (auto& [delta, seq] : wrong_quantity) {
    if (seq == 6 && delta.kind == DeltaKind::Level && delta.price == 101) {
      delta.quantity = 21;
      edited = true;
    }
  }
  REQUIRE(edited);
  CHECK(!scenario.accepted(wrong_quantity));

  Stream missing_level;
  for (const auto& entry : scenario.conflated())
    if (!(entry.second == 6 && entry.first.kind == DeltaKind::Level &&
          entry.first.price == 100))
      missing_level.push_back(entry);
  CHECK(!scenario.accepted(missing_level));

  // Refresh of the bid side only leaves ask ops 2 and 4 unpublished
  Stream one_side;
  for (const auto& entry : scenario.conflated())
    if (entry.second != 7)
      one_side.push_back(entry);
  CHECK(!scenario.accepted(one_side));
}

TEST_CASE(conflation_checker_requires_purge_refresh) {
  Bench bench;
  EngineResult insert = bench.update(1, SIDE_BID, 7, 100, 0, 10);
  std::array<uint32_t, NUM_SLOTS> words{};
  words[0] = 10;
  EngineResult purge = bench.apply(make_purge(1, SIDE_BID, 7, words));
  REQUIRE(purge.completion.changed);

  ConflationChecker missing(bench.ladders);
  missing.publish(published(insert.completion.deltas.at(0)), 0);
  missing.finish(1);
  CHECK(!missing.ok());

  bench.apply(make_read(SIDE_BID, 7, ReadOrigin::Refresh));
  bench.apply(make_read(SIDE_ASK, 7, ReadOrigin::Refresh));
  ConflationChecker refreshed(bench.ladders);
  refreshed.publish(published(insert.completion.deltas.at(0)), 0);
  refreshed.publish(clear_delta(SIDE_BID, 7), 2);
  refreshed.publish(clear_delta(SIDE_ASK, 7), 3);
  refreshed.finish(3);
  CHECK(refreshed.ok());
  CHECK(refreshed.book().side(7, SIDE_BID).empty());
}

TEST_CASE(review_conflation_per_instrument_order) {
  Scenario scenario;

  // Bid refresh ahead of the older ask changes of the same instrument
  Stream stream;
  scenario.add(stream, 0);
  scenario.add(stream, 1);
  Scenario::add_refresh(stream, SIDE_BID, scenario.bid_refresh, 6);
  scenario.add(stream, 2);
  scenario.add(stream, 4);
  Scenario::add_refresh(stream, SIDE_ASK, scenario.ask_refresh, 7);
  scenario.add(stream, 8);
  scenario.add(stream, 9);
  CHECK(!scenario.accepted(stream));

  // Merge order passes
  Stream ordered;
  for (uint64_t seq : {0, 1, 2, 3, 4, 5, 8, 9})
    scenario.add(ordered, seq);
  CHECK(scenario.accepted(ordered));
}

TEST_CASE(conflation_checker_random_streams) {
  constexpr int STEPS = 6000;
  constexpr int INSTRUMENTS = 3;
  Rig rig;
  Random random{99};
  std::map<uint32_t, uint32_t> books[INSTRUMENTS][NUM_SIDES][NUM_VENUES];
  bool marked[INSTRUMENTS] = {};
  Stream stream;
  uint64_t last = 0;
  int refreshes = 0;

  // Refresh of both sides by a READ pair with adjacent numbers
  auto refresh = [&](int index) {
    int instrument = 200 + index;
    for (int side = 0; side < NUM_SIDES; ++side) {
      EngineResult read = rig.bench.apply(make_read(side, instrument, ReadOrigin::Refresh));
      last = read.completion.merge_seq;
      stream.push_back({clear_delta(side, instrument), last});
      for (const auto& level : read.completion.levels)
        if (level.valid && level.quantity > 0)
          stream.push_back({level_delta(side, instrument, level.price, level.quantity,
                                        level.map), last});
    }
    marked[index] = false;
    ++refreshes;
  };

  for (int step = 0; step < STEPS; ++step) {
    int index = static_cast<int>(random.next(INSTRUMENTS));
    int instrument = 200 + index;
    int side = static_cast<int>(random.next(NUM_SIDES));
    int venue = static_cast<int>(random.next(NUM_VENUES));
    uint32_t choice = random.next(100);

    if (choice < 90) {
      uint32_t price = 1000 + random.next(40);
      uint32_t& held = books[index][side][venue][price];
      uint32_t next = random.next(3) == 0 ? 0 : 1 + random.next(500);
      EngineResult result = rig.update(venue, side, instrument, price, held, next);
      held = next;
      last = result.completion.merge_seq;
      if (!marked[index] && random.next(30) == 0)
        marked[index] = true;
      if (!marked[index])
        for (const auto& delta : result.completion.deltas)
          stream.push_back({published(delta), last});
    } else if (choice < 93) {
      PurgeRead words = rig.sram.purge_read(venue, instrument, side);
      EngineResult result = rig.bench.apply(make_purge(venue, side, instrument, words.words));
      books[index][side][venue].clear();
      last = result.completion.merge_seq;
      if (result.completion.changed)
        marked[index] = true;
    } else {
      for (int other = 0; other < INSTRUMENTS; ++other)
        if (marked[other])
          refresh(other);
    }
  }
  for (int other = 0; other < INSTRUMENTS; ++other)
    if (marked[other])
      refresh(other);

  auto accepted = [&](const Stream& candidate) {
    ConflationChecker checker(rig.bench.ladders);
    for (const auto& [delta, seq] : candidate)
      checker.publish(delta, seq);
    checker.finish(last);
    return checker.ok();
  };

  CHECK_EQUAL(rig.sram.counters().sram_mismatch, 0u);
  CHECK(refreshes > 100);
  CHECK(accepted(stream));

  // Lost live delta
  size_t middle = stream.size() / 2;
  while (stream[middle].first.kind != DeltaKind::Level || stream[middle].first.quantity == 0)
    ++middle;
  Stream dropped = stream;
  dropped.erase(dropped.begin() + static_cast<long>(middle));
  CHECK(!accepted(dropped));

  // Swapped within one instrument
  size_t first = middle;
  size_t second = first + 1;
  while (stream[second].first.instrument != stream[first].first.instrument ||
         stream[second].second == stream[first].second)
    ++second;
  Stream swapped = stream;
  std::swap(swapped[first], swapped[second]);
  CHECK(!accepted(swapped));
}
