// ============================================================================
// tb_long.cpp
// Traffic models, latency records and purge timing
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>
#include <unordered_map>

#include "tb_book.hpp"
#include "tb_harness.hpp"

namespace tb {

// Matches level_price of the scenario reader
constexpr int32_t PRICE_CENTRE = 1000000;
constexpr int32_t PRICE_SPAN   = 1000;

// Records of a port after a purge are judged in groups of this many, in
// feed order, so that a p99.9 is taken over enough records.
constexpr size_t RETURN_GROUP = 1000;

constexpr uint16_t REG_ADJUST_RANGE = 0x2040;

// ============================================================================
// State
// ============================================================================

struct Traffic {
  bool     active           = false;
  uint32_t venues           = 0x3f;
  uint32_t live             = 0x3f;
  int      first_instrument = 0;
  int      last_instrument  = 511;
  int      side_mode        = 2;
  double   rate             = 12.0;      // records per us, all ports
  int      per_frame        = 8;
  uint64_t records          = 0;
  uint64_t sent             = 0;
  int      drop_venue       = 0;
  uint64_t drop_every       = 0;
  uint64_t drops            = 0;
  uint64_t venue_records[cda::NUM_VENUES] = {};
  int64_t  next_frame[cda::NUM_VENUES]    = {};
  int64_t  start            = INT64_MAX;
  uint64_t redraws          = 0;
  bool     even             = false;     // fixed gaps, ports staggered
};

// Pending action of a purge command that waits for its port to go quiet
struct PendingFault {
  bool        active = false;
  std::string kind;
  int         venue  = 0;
  size_t      watch  = 0;
};

// Times of one UPDATE that changed the top ten, 0 while unknown
struct RecordTimes {
  int      venue      = 0;
  uint16_t instrument = 0;
  uint8_t  side       = 0;
  uint32_t price      = 0;
  int64_t  feed       = 0;
  int64_t  pop        = 0;
  int64_t  numbered   = 0;
  int64_t  engine     = 0;
  int64_t  offered    = 0;
  int64_t  accepted   = 0;
  int64_t  fifo       = 0;
  int64_t  wire       = 0;
  bool     conflated  = false;
};

constexpr int NUM_STAGES = 7;

struct Sample {
  int64_t feed       = 0;
  double  total_ns   = 0.0;
  double  stage_ns[NUM_STAGES] = {};
  bool    stages     = false;
  uint8_t venue      = 0;
  uint8_t port       = 0;
  bool    conflated  = false;
};

// A refresh of one side being received on a port
struct OpenRefresh {
  bool     open       = false;
  uint16_t instrument = 0;
  uint8_t  side       = 0;
  uint64_t tag        = 0;
  std::vector<uint64_t> records;
  std::vector<size_t>   watches;
};

static FeedBook feed_book;
static Traffic traffic;
static PendingFault pending_fault;

static std::unordered_map<uint64_t, RecordTimes> pending;
static std::vector<std::deque<uint64_t>> pending_by_side(cda::NUM_INSTRUMENTS * 2);
static std::deque<std::pair<uint32_t, int64_t>> pops[cda::NUM_VENUES];
static OpenRefresh open_refresh[cda::NUM_PUBLISH];
static std::vector<Sample> samples;
static uint64_t purge_ops[cda::NUM_VENUES] = {};

// Rates over the traffic window
static uint64_t traffic_updates  = 0;
static uint64_t traffic_deltas   = 0;
static uint64_t traffic_changing = 0;
static int64_t  traffic_first    = INT64_MAX;
static int64_t  traffic_last     = 0;

// Checks a scenario asked for
static bool   every_port_required = false;
static double return_bound_us     = 0.0;
static double delta_rate_target   = 0.0;
static double delta_rate_percent  = 0.0;
static double update_rate_target  = 0.0;
static double update_rate_percent = 0.0;
static bool   adjust_range_check  = false;

static const char* stage_names[NUM_STAGES] = {
  "feed FIFO", "merge and adjust", "merge queue to engine", "engine input register and loop",
  "order restore", "port queue (delta unit)", "publish FIFO and wire"};

// ============================================================================
// Helpers
// ============================================================================

static double percentile(std::vector<double>& values, double fraction) {
  if (values.empty()) return 0.0;
  std::sort(values.begin(), values.end());
  size_t index = static_cast<size_t>(fraction * static_cast<double>(values.size() - 1) + 0.5);
  return values[std::min(index, values.size() - 1)];
}

static std::string number(double value, int decimals = 0) {
  char text[32];
  std::snprintf(text, sizeof text, "%.*f", decimals, value);
  return text;
}

static bool parse_int(const std::string& text, int64_t& value) {
  try {
    size_t used = 0;
    value = std::stoll(text, &used, 0);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

static bool parse_real(const std::string& text, double& value) {
  try {
    size_t used = 0;
    value = std::stod(text, &used);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

static bool parse_span(const std::string& text, int& first, int& last) {
  auto dash = text.find('-');
  int64_t a = 0, b = 0;
  if (dash == std::string::npos) {
    if (!parse_int(text, a)) return false;
    b = a;
  } else if (!parse_int(text.substr(0, dash), a) || !parse_int(text.substr(dash + 1), b)) {
    return false;
  }
  first = static_cast<int>(a);
  last  = static_cast<int>(b);
  return first >= 0 && first <= last && last < cda::NUM_INSTRUMENTS;
}

static int32_t raw_price(int venue, int side_index, int position) {
  int instrument = side_index >> 1;
  int side = side_index & 1;
  int32_t centre = PRICE_CENTRE + PRICE_SPAN * instrument;
  int32_t adjusted = side == 0 ? centre - 1 - position : centre + 1 + position;
  int32_t cost = harness.costs.cost(venue, instrument, side);
  return side == 0 ? adjusted + cost : adjusted - cost;
}

static cda::FeedRecord book_record(const FeedBook::Change& change) {
  cda::FeedRecord record;
  record.kind       = cda::WIRE_LEVEL;
  record.side       = static_cast<uint8_t>(change.side & 1);
  record.instrument = static_cast<uint16_t>(change.side >> 1);
  record.raw_price  = raw_price(change.venue, change.side, change.position);
  record.old_qty    = change.old_qty;
  record.new_qty    = change.new_qty;
  return record;
}

static void send_frame(int venue, std::vector<cda::FeedRecord>& records, int64_t not_before) {
  FeedHandler& handler = harness.handlers[venue];
  cda::FeedFrame frame;
  frame.venue     = static_cast<uint8_t>(venue);
  frame.first_seq = handler.next_seq;
  frame.records   = records;
  handler.next_seq += static_cast<uint32_t>(records.size());
  feed_queue_frame(venue, frame, cda::FeedFaults{}, false, not_before);
  records.clear();
}

static int live_count() { return __builtin_popcount(traffic.live & traffic.venues & 0x3f); }

// ============================================================================
// Book warm-up
// ============================================================================

// Every venue sends its part of the model book as one snapshot. The total
// rate is shared in proportion to the records of each venue, and no port
// goes above 4 M records/s, so the snapshots keep to the feed contract.
static void book_snapshots(uint32_t venues, int anchor, int first, int last, int levels,
                           int per_frame, double total_rate) {
  FeedBook::Settings settings = feed_book.settings();
  settings.target_levels = levels;
  feed_book.configure(settings);
  feed_book.set_anchor(anchor);
  feed_book.set_live(venues);
  for (int instrument = first; instrument <= last; instrument++)
    for (int side = 0; side < 2; side++)
      feed_book.fill_side(instrument * 2 + side, venues, anchor, harness.random);

  uint64_t held[cda::NUM_VENUES] = {};
  uint64_t held_total = 0;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    if (!(venues >> venue & 1)) continue;
    for (int instrument = first; instrument <= last; instrument++)
      for (int index = instrument * 2; index < instrument * 2 + 2; index++)
        for (int position = 0; position < FeedBook::GRID; position++)
          if (feed_book.quantity(venue, index, position)) held[venue]++;
    held_total += held[venue];
  }

  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    if (!(venues >> venue & 1)) continue;
    FeedHandler& handler = harness.handlers[venue];
    double share = static_cast<double>(held[venue]) / static_cast<double>(std::max<uint64_t>(1, held_total));
    double rate = std::min(4.0, total_rate * share);
    if (rate <= 0.0) rate = 1.0;
    std::vector<cda::FeedRecord> records;
    int64_t paced = std::max(now_ps(), handler.paced_until);
    auto flush = [&](bool last_frame) {
      if (records.empty() || (!last_frame && static_cast<int>(records.size()) < per_frame)) return;
      int64_t length = static_cast<int64_t>(static_cast<double>(records.size()) / rate * PS_PER_US);
      send_frame(venue, records, paced);
      paced += length;
    };

    cda::FeedRecord begin;
    begin.kind = cda::WIRE_SNAP_BEGIN;
    records.push_back(begin);
    for (int instrument = first; instrument <= last; instrument++) {
      for (int side = 0; side < 2; side++) {
        int index = instrument * 2 + side;
        for (int position = 0; position < FeedBook::GRID; position++) {
          uint32_t quantity = feed_book.quantity(venue, index, position);
          if (!quantity) continue;
          FeedBook::Change change{true, venue, index, position, 0, quantity, false};
          records.push_back(book_record(change));
          flush(false);
        }
      }
    }
    cda::FeedRecord end;
    end.kind = cda::WIRE_SNAP_END;
    records.push_back(end);
    flush(true);
    handler.paced_until = paced;
  }
}

// ============================================================================
// Traffic
// ============================================================================

static int64_t frame_gap(std::mt19937_64& random) {
  double port_rate = traffic.rate / std::max(1, live_count());
  double mean_us = static_cast<double>(traffic.per_frame) / port_rate;
  if (traffic.even) return static_cast<int64_t>(mean_us * PS_PER_US);
  std::exponential_distribution<double> gap(1.0 / mean_us);
  return static_cast<int64_t>(gap(random) * PS_PER_US);
}

static int draw_side(std::mt19937_64& random) {
  std::uniform_int_distribution<int> instrument(traffic.first_instrument, traffic.last_instrument);
  int side = traffic.side_mode == 2 ? static_cast<int>(random() & 1) : traffic.side_mode;
  return instrument(random) * 2 + side;
}

// The out-of-range record moves below price 0 whatever the venue's cost
static cda::FeedRecord drop_record(int venue, std::mt19937_64& random) {
  int index = draw_side(random);
  int side = index & 1;
  int instrument = index >> 1;
  int32_t cost = harness.costs.cost(venue, instrument, side);
  int32_t below = 1 + static_cast<int32_t>(random() % 100);
  cda::FeedRecord record;
  record.kind       = cda::WIRE_LEVEL;
  record.side       = static_cast<uint8_t>(side);
  record.instrument = static_cast<uint16_t>(instrument);
  record.raw_price  = side == 0 ? cost - below : -cost - below;
  record.old_qty    = 0;
  record.new_qty    = 1 + static_cast<uint32_t>(random() % 1000);
  return record;
}

void traffic_step(int64_t now) {
  if (!traffic.active) return;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    if (!((traffic.venues & traffic.live) >> venue & 1)) continue;
    while (now >= traffic.next_frame[venue] && traffic.sent < traffic.records) {
      std::vector<cda::FeedRecord> records;
      for (int i = 0; i < traffic.per_frame && traffic.sent < traffic.records; i++) {
        traffic.sent++;
        traffic.venue_records[venue]++;
        if (traffic.drop_every && venue == traffic.drop_venue &&
            traffic.venue_records[venue] % traffic.drop_every == 0) {
          records.push_back(drop_record(venue, harness.random));
          traffic.drops++;
          continue;
        }
        FeedBook::Change change;
        for (int attempt = 0; attempt < 32 && !change.valid; attempt++) {
          change = feed_book.next(venue, draw_side(harness.random), harness.random);
          if (!change.valid) traffic.redraws++;
        }
        if (!change.valid) {
          fail("traffic: venue " + std::to_string(venue) + " found nothing to change");
          traffic.active = false;
          return;
        }
        feed_book.apply(change);
        records.push_back(book_record(change));
      }
      send_frame(venue, records, 0);
      traffic.next_frame[venue] += frame_gap(harness.random);
    }
  }
  if (traffic.sent >= traffic.records) traffic.active = false;
}

bool traffic_idle() { return !traffic.active && !pending_fault.active; }

// A faulted venue goes quiet and leaves the book, and the other venues
// share its rate, so the applied rate stays at the model's figure.
static void venue_leaves(int venue, int64_t now) {
  (void)now;
  traffic.live &= ~(1u << venue);
  feed_book.remove_venue(venue);
}

// ============================================================================
// Purge faults
// ============================================================================

static size_t add_watch(int venue, const std::string& kind, double limit, bool started) {
  Harness::PurgeWatch watch;
  watch.venue      = venue;
  watch.kind       = kind;
  watch.limit_us   = limit;
  watch.started    = started;
  watch.fault_time = started ? now_ps() : 0;
  harness.purges.push_back(watch);
  return harness.purges.size() - 1;
}

// The frame that shows a gap starts its venue's purge clock
void long_gap_seen(int port, int64_t now) {
  for (auto& watch : harness.purges) {
    if (watch.venue != port || watch.started || watch.kind != "gap") continue;
    watch.started = true;
    watch.fault_time = now;
    note("venue " + std::to_string(port) + ": gap shown by the feed frame ending now");
  }
}

static bool fault_ready(int64_t now) {
  if (!pending_fault.active) return true;
  FeedTransmitter& transmitter = harness.transmitters[pending_fault.venue];
  if (!transmitter.queue.empty() || transmitter.current) return false;

  int venue = pending_fault.venue;
  if (pending_fault.kind == "link") {
    transmitter.link_up = false;
  } else {
    harness.clocks[venue].stopped = true;
    harness.counters_uncertain[venue] = true;
  }
  venue_fault_now(venue);
  Harness::PurgeWatch& watch = harness.purges[pending_fault.watch];
  watch.started = true;
  watch.fault_time = now;
  pending_fault.active = false;
  return true;
}

// ============================================================================
// Stage probes
// ============================================================================

static bool probes_usable() { return harness.long_mode && !harness.engine_in_reset; }

static RecordTimes* find_pending(uint16_t seq16) {
  auto it = pending.find(tag_of(seq16));
  return it == pending.end() ? nullptr : &it->second;
}

}  // namespace tb

using namespace tb;

extern "C" {

void tb_probe_pop(long long now, int port, int record_seq) {
  if (!probes_usable() || port < 0 || port >= cda::NUM_VENUES) return;
  pops[port].emplace_back(static_cast<uint32_t>(record_seq), now);
  if (pops[port].size() > 4096) pops[port].pop_front();
}

void tb_probe_engine(long long now, int merge_seq) {
  if (!probes_usable()) return;
  if (RecordTimes* record = find_pending(static_cast<uint16_t>(merge_seq)))
    if (!record->engine) record->engine = now;
}

void tb_probe_completion(long long now, int merge_seq, int accepted) {
  if (!probes_usable()) return;
  RecordTimes* record = find_pending(static_cast<uint16_t>(merge_seq));
  if (!record) return;
  if (!record->offered) record->offered = now;
  if (accepted && !record->accepted) record->accepted = now;
}

}  // extern "C"

namespace tb {

// ============================================================================
// Latency records
// ============================================================================

static int64_t take_pop(int venue, uint32_t record_seq) {
  auto& queue = pops[venue];
  while (!queue.empty() && queue.front().first != record_seq) queue.pop_front();
  if (queue.empty()) return 0;
  int64_t time = queue.front().second;
  queue.pop_front();
  return time;
}

void latency_op(uint64_t tag, const cda::EngineOp& op, uint32_t record_seq, int64_t feed,
                int64_t now, size_t deltas) {
  int64_t pop = harness.long_mode ? take_pop(op.venue, record_seq) : 0;
  if (feed >= traffic.start) {
    traffic_updates++;
    traffic_deltas += deltas;
    if (deltas) traffic_changing++;
    traffic_first = std::min(traffic_first, feed);
    traffic_last  = std::max(traffic_last, feed);
  }
  if (!deltas) return;

  RecordTimes record;
  record.venue      = op.venue;
  record.instrument = op.instrument;
  record.side       = op.side;
  record.price      = op.price;
  record.feed       = feed;
  record.pop        = pop;
  record.numbered   = now;
  pending[tag] = record;
  pending_by_side[op.instrument * 2 + op.side].push_back(tag);
}

static void finish_record(uint64_t tag, int port) {
  auto it = pending.find(tag);
  if (it == pending.end()) return;
  const RecordTimes& record = it->second;

  Sample sample;
  sample.feed      = record.feed;
  sample.total_ns  = static_cast<double>(record.wire - record.feed) / PS_PER_NS;
  sample.venue     = static_cast<uint8_t>(record.venue);
  sample.port      = static_cast<uint8_t>(port);
  sample.conflated = record.conflated;
  int64_t marks[NUM_STAGES + 1] = {record.feed, record.pop, record.numbered, record.engine,
                                   record.offered, record.accepted, record.fifo, record.wire};
  // A delta that reaches the publish FIFO during the preamble and Ethernet
  // header still joins the frame, so the last stage can be negative.
  sample.stages = true;
  for (int stage = 0; stage < NUM_STAGES; stage++) {
    bool ordered = marks[stage + 1] >= marks[stage] || stage == NUM_STAGES - 1;
    if (!marks[stage] || !marks[stage + 1] || !ordered) sample.stages = false;
    sample.stage_ns[stage] = static_cast<double>(marks[stage + 1] - marks[stage]) / PS_PER_NS;
  }
  samples.push_back(sample);

  auto& queue = pending_by_side[record.instrument * 2 + record.side];
  auto position = std::find(queue.begin(), queue.end(), tag);
  if (position != queue.end()) queue.erase(position);
  pending.erase(it);
}

static void close_refresh(int port) {
  OpenRefresh& group = open_refresh[port];
  if (!group.open) return;
  for (uint64_t tag : group.records) finish_record(tag, port);
  group = OpenRefresh{};
}

// Called for every delta on the wire, in port order. A live delta finishes
// the record of its op. A refresh finishes every earlier record of its side,
// each at the frame that carries the refresh's delta of its price, or at the
// frame of the CLEAR when its price left the top ten.
void latency_delta(int port, int64_t start, const TracePublish& traced, const cda::Delta& delta) {
  int64_t end = harness.receivers[port].last_activity;
  OpenRefresh& group = open_refresh[port];
  bool same_group = group.open && delta.kind == cda::DeltaKind::Level &&
                    delta.instrument == group.instrument && delta.side == group.side &&
                    traced.tag == group.tag;
  if (group.open && !same_group) close_refresh(port);

  if (delta.kind == cda::DeltaKind::Clear) {
    group.open       = true;
    group.instrument = delta.instrument;
    group.side       = delta.side;
    group.tag        = traced.tag;
    for (uint64_t tag : pending_by_side[delta.instrument * 2 + delta.side]) {
      if (tag >= traced.tag) break;
      RecordTimes& record = pending[tag];
      record.fifo      = traced.time;
      record.wire      = start;
      record.conflated = true;
      group.records.push_back(tag);
    }
    for (size_t index = 0; index < harness.purges.size(); index++) {
      auto& watch = harness.purges[index];
      auto need = watch.needed.find(delta.instrument * 2 + delta.side);
      if (need == watch.needed.end() || need->second > traced.tag) continue;
      watch.needed.erase(need);
      watch.refreshed++;
      group.watches.push_back(index);
    }
  } else if (same_group) {
    for (uint64_t tag : group.records) {
      RecordTimes& record = pending[tag];
      if (record.price == delta.price) {
        record.fifo = traced.time;
        record.wire = start;
      }
    }
  } else {
    auto it = pending.find(traced.tag);
    if (it != pending.end() && !it->second.wire) {
      it->second.fifo = traced.time;
      it->second.wire = start;
      finish_record(traced.tag, port);
    }
  }

  if (group.open)
    for (size_t index : group.watches)
      harness.purges[index].last_refresh = std::max(harness.purges[index].last_refresh, end);
}

void latency_clear() { samples.clear(); }

void purge_op_seen(int venue, int64_t now) {
  if (venue < 0 || venue >= cda::NUM_VENUES) return;
  purge_ops[venue]++;
  for (auto& watch : harness.purges)
    if (watch.venue == venue && !watch.first_purge) watch.first_purge = now;
}

// ============================================================================
// Scenario commands
// ============================================================================

static const std::map<std::string, std::pair<size_t, size_t>> long_words = {
  {"book", {1, 15}},             {"traffic", {1, 30}},           {"purge_gap", {3, 3}},
  {"purge_link", {3, 3}},        {"purge_clock", {3, 3}},        {"wait_purges", {3, 3}},
  {"wait_traffic", {1, 1}},      {"latency_ports", {1, 1}},      {"purge_return_bound_us", {2, 2}},
  {"delta_rate", {3, 3}},        {"update_rate", {3, 3}},        {"check_adjust_range", {1, 1}},
};

const std::pair<size_t, size_t>* long_word_range(const std::string& verb) {
  auto known = long_words.find(verb);
  return known == long_words.end() ? nullptr : &known->second;
}

static bool options_of(const std::vector<std::string>& words, size_t from,
                       std::map<std::string, std::string>& options, std::string& error) {
  if ((words.size() - from) % 2) {
    error = "options come in pairs";
    return false;
  }
  for (size_t i = from; i < words.size(); i += 2) options[words[i]] = words[i + 1];
  return true;
}

static bool venue_word(const std::string& text, int& venue, std::string& error) {
  int64_t value = 0;
  if (!parse_int(text, value) || value < 0 || value >= cda::NUM_VENUES) {
    error = "venue 0 to 5 expected, not " + text;
    return false;
  }
  venue = static_cast<int>(value);
  return true;
}

static bool book_command(const std::vector<std::string>& words, std::string& error) {
  std::map<std::string, std::string> options;
  if (!options_of(words, 1, options, error)) return false;
  int64_t venues = 0x3f, anchor = -1, levels = 14, per_frame = 32;
  int first = 0, last = 511;
  double rate = 12.0;
  for (const auto& [key, text] : options) {
    bool ok = key == "venues"      ? parse_int(text, venues)
            : key == "anchor"      ? parse_int(text, anchor) && anchor >= 0 && anchor < 6
            : key == "levels"      ? parse_int(text, levels) && levels > 10 && levels < 18
            : key == "per_frame"   ? parse_int(text, per_frame) && per_frame > 0 && per_frame <= 64
            : key == "rate"        ? parse_real(text, rate) && rate > 0.0
            : key == "instruments" ? parse_span(text, first, last)
                                   : false;
    if (!ok) {
      error = "book option " + key + " " + text;
      return false;
    }
  }
  book_snapshots(static_cast<uint32_t>(venues), static_cast<int>(anchor), first, last,
                 static_cast<int>(levels), static_cast<int>(per_frame), rate);
  return true;
}

static bool traffic_command(const std::vector<std::string>& words, int64_t now, std::string& error) {
  std::map<std::string, std::string> options;
  if (!options_of(words, 1, options, error)) return false;
  traffic = Traffic{};
  int64_t value = 0;
  double real = 0.0;
  FeedBook::Settings settings = feed_book.settings();
  for (const auto& [key, text] : options) {
    bool ok = true;
    if (key == "venues" && parse_int(text, value)) traffic.venues = static_cast<uint32_t>(value);
    else if (key == "instruments") ok = parse_span(text, traffic.first_instrument, traffic.last_instrument);
    else if (key == "sides" && text == "bid") traffic.side_mode = 0;
    else if (key == "sides" && text == "ask") traffic.side_mode = 1;
    else if (key == "sides" && text == "both") traffic.side_mode = 2;
    else if (key == "rate" && parse_real(text, real) && real > 0.0) traffic.rate = real;
    else if (key == "per_frame" && parse_int(text, value) && value > 0 && value <= 64)
      traffic.per_frame = static_cast<int>(value);
    else if (key == "records" && parse_int(text, value) && value > 0)
      traffic.records = static_cast<uint64_t>(value);
    else if (key == "events" && parse_real(text, real) && real >= 0.0 && real < 1.0)
      settings.event_share = real;
    else if (key == "drop_every" && parse_int(text, value) && value > 1)
      traffic.drop_every = static_cast<uint64_t>(value);
    else if (key == "drop_venue" && parse_int(text, value) && value >= 0 && value < 6)
      traffic.drop_venue = static_cast<int>(value);
    else if (key == "gaps" && (text == "exponential" || text == "even"))
      traffic.even = text == "even";
    else ok = false;
    if (!ok) {
      error = "traffic option " + key + " " + text;
      return false;
    }
  }
  if (!traffic.records) {
    error = "traffic needs records N";
    return false;
  }
  feed_book.configure(settings);
  latency_clear();
  traffic.live   = traffic.venues;
  traffic.active = true;
  traffic.start  = now;
  int order = 0;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    int64_t gap = frame_gap(harness.random);
    traffic.next_frame[venue] = now + (traffic.even ? gap * order / std::max(1, live_count()) : gap);
    if (traffic.venues >> venue & 1) order++;
  }
  return true;
}

static bool purge_command(const std::vector<std::string>& words, int64_t now, std::string& error,
                          bool& wait) {
  int venue = 0;
  double limit = 0.0;
  if (!venue_word(words[1], venue, error)) return false;
  if (!parse_real(words[2], limit) || limit <= 0.0) {
    error = "purge limit in us expected";
    return false;
  }
  std::string kind = words[0].substr(6);
  size_t watch = add_watch(venue, kind, limit, false);
  venue_leaves(venue, now);

  if (kind == "gap") {
    FeedHandler& handler = harness.handlers[venue];
    handler.next_seq += 1;
    cda::FeedRecord record;
    record.kind       = cda::WIRE_LEVEL;
    record.instrument = static_cast<uint16_t>(traffic.first_instrument);
    record.raw_price  = raw_price(venue, traffic.first_instrument * 2, 0);
    record.new_qty    = 1;
    std::vector<cda::FeedRecord> records{record};
    send_frame(venue, records, 0);
    return true;
  }

  pending_fault.active = true;
  pending_fault.kind   = kind;
  pending_fault.venue  = venue;
  pending_fault.watch  = watch;
  wait = true;
  return true;
}

LongVerb long_execute(const std::vector<std::string>& words, int64_t now, std::string& error) {
  const std::string& verb = words[0];
  if (!long_words.count(verb)) return LongVerb::NotMine;
  bool wait = false;
  bool ok = true;
  double real = 0.0, percent = 0.0;

  if (verb == "book") {
    ok = book_command(words, error);
  } else if (verb == "traffic") {
    ok = traffic_command(words, now, error);
  } else if (verb == "purge_gap" || verb == "purge_link" || verb == "purge_clock") {
    ok = purge_command(words, now, error, wait);
  } else if (verb == "wait_purges" || verb == "wait_traffic") {
    wait = true;
  } else if (verb == "latency_ports") {
    every_port_required = true;
  } else if (verb == "purge_return_bound_us") {
    ok = parse_real(words[1], return_bound_us) && return_bound_us > 0.0;
    if (!ok) error = "bound in us expected";
  } else if (verb == "delta_rate" || verb == "update_rate") {
    ok = parse_real(words[1], real) && parse_real(words[2], percent) && real > 0.0 && percent > 0.0;
    if (!ok) error = verb + " RATE_M_PER_S TOLERANCE_PERCENT";
    (verb == "delta_rate" ? delta_rate_target : update_rate_target) = real;
    (verb == "delta_rate" ? delta_rate_percent : update_rate_percent) = percent;
  } else if (verb == "check_adjust_range") {
    adjust_range_check = true;
    BridgeCommand read;
    read.bytes = {0x02, static_cast<uint8_t>(REG_ADJUST_RANGE >> 8),
                  static_cast<uint8_t>(REG_ADJUST_RANGE & 0xff)};
    read.response_code = 0x82;
    read.words = 1;
    read.text = "read adjust_range";
    read.done = [](const BridgeCommand& done) {
      adjust_range_check = false;
      if (done.result.size() != 1) {
        fail("adjust_range: no answer");
        return;
      }
      if (done.result[0] != traffic.drops || traffic.drops == 0)
        fail("adjust_range reads " + std::to_string(done.result[0]) + ", the traffic sent " +
             std::to_string(traffic.drops) + " records out of range");
      else
        note("adjust_range reads " + std::to_string(done.result[0]) + ", as sent");
    };
    bridge_send(std::move(read));
  }
  if (!ok) return LongVerb::Error;
  return wait ? LongVerb::Wait : LongVerb::Done;
}

bool long_wait_done(const std::vector<std::string>& words, int64_t now, std::string& error) {
  const std::string& verb = words[0];
  if (verb == "wait_purges") {
    int venue = 0;
    int64_t count = 0;
    if (!venue_word(words[1], venue, error) || !parse_int(words[2], count)) {
      if (error.empty()) error = "wait_purges VENUE COUNT";
      return true;
    }
    return purge_ops[venue] >= static_cast<uint64_t>(count);
  }
  if (verb == "wait_traffic") return !traffic.active;
  return fault_ready(now);
}

// ============================================================================
// Report
// ============================================================================

struct Summary {
  size_t count = 0;
  double median = 0.0, p999 = 0.0, maximum = 0.0;
};

static Summary summarize(std::vector<double> values) {
  Summary summary;
  summary.count = values.size();
  if (values.empty()) return summary;
  summary.median  = percentile(values, 0.5);
  summary.p999    = percentile(values, 0.999);
  summary.maximum = values.back();
  return summary;
}

static std::string describe(const Summary& summary) {
  if (!summary.count) return "no records";
  return std::to_string(summary.count) + " records, median " + number(summary.median) +
         " ns, p99.9 " + number(summary.p999) + " ns, max " + number(summary.maximum) + " ns";
}

static void stage_table(const std::vector<const Sample*>& chosen) {
  std::vector<double> values[NUM_STAGES + 1];
  size_t incomplete = 0;
  size_t missing[NUM_STAGES] = {};
  for (const Sample* sample : chosen) {
    if (!sample->stages) {
      incomplete++;
      for (int stage = 0; stage < NUM_STAGES; stage++)
        if (std::fabs(sample->stage_ns[stage]) > 1e9 ||
            (sample->stage_ns[stage] < 0.0 && stage < NUM_STAGES - 1))
          missing[stage]++;
      continue;
    }
    for (int stage = 0; stage < NUM_STAGES; stage++) values[stage].push_back(sample->stage_ns[stage]);
    values[NUM_STAGES].push_back(sample->total_ns);
  }
  std::printf("STAGE TABLE %s, %zu records\n", scenario_summary().c_str(), values[NUM_STAGES].size());
  std::printf("  %-32s %10s %10s %10s\n", "Stage", "Median ns", "p99 ns", "p99.9 ns");
  for (int stage = 0; stage <= NUM_STAGES; stage++) {
    std::vector<double>& list = values[stage];
    double median = percentile(list, 0.5);
    double p99 = percentile(list, 0.99);
    double p999 = percentile(list, 0.999);
    std::printf("  %-32s %10.0f %10.0f %10.0f\n", stage < NUM_STAGES ? stage_names[stage] : "total",
                median, p99, p999);
  }
  std::printf("STAGE TABLE END\n");
  if (incomplete) {
    std::string stages;
    for (int stage = 0; stage < NUM_STAGES; stage++)
      if (missing[stage]) stages += ", " + std::string(stage_names[stage]) + " " + std::to_string(missing[stage]);
    fail("stage table: " + std::to_string(incomplete) + " records lack a probe time" + stages);
  }
  if (values[NUM_STAGES].empty()) fail("stage table: no record has every probe time");
}

// Feed time of the first record of the earliest group that meets the limit
// and from which all later records of the port meet it together, or INT64_MAX
static int64_t return_time(const std::vector<const Sample*>& after, double limit_ns) {
  size_t groups = std::max<size_t>(1, after.size() / RETURN_GROUP);
  for (size_t group = 0; group < groups; group++) {
    size_t first = group * RETURN_GROUP;
    size_t last = group + 1 == groups ? after.size() : first + RETURN_GROUP;
    std::vector<double> values;
    for (size_t i = first; i < last; i++) values.push_back(after[i]->total_ns);
    if (percentile(values, 0.999) > limit_ns) continue;
    for (size_t i = last; i < after.size(); i++) values.push_back(after[i]->total_ns);
    if (percentile(values, 0.999) > limit_ns) continue;
    return after[first]->feed;
  }
  return INT64_MAX;
}

static void purge_report(int64_t& window_start, int64_t& window_end) {
  window_start = INT64_MAX;
  window_end = 0;
  for (const auto& watch : harness.purges) {
    std::ostringstream text;
    text << "purge of venue " << watch.venue << " (" << watch.kind << ")";
    if (!watch.started) {
      fail(text.str() + ": the fault never reached the pins");
      continue;
    }
    if (!watch.sweep_seen) {
      fail(text.str() + ": no PURGE op seen");
      continue;
    }
    if (!watch.needed.empty()) {
      fail(text.str() + ": " + std::to_string(watch.needed.size()) + " sides never refreshed");
      continue;
    }
    double micro = static_cast<double>(watch.last_refresh - watch.fault_time) / PS_PER_US;
    double first = static_cast<double>(watch.first_purge - watch.fault_time) / PS_PER_US;
    text << ": first PURGE op " << number(first, 1) << " us and last byte of the last refresh "
         << number(micro, 1) << " us after the fault, " << watch.refreshed << " sides refreshed";
    if (micro > watch.limit_us) fail(text.str() + ", limit " + number(watch.limit_us) + " us");
    else note(text.str() + ", limit " + number(watch.limit_us) + " us");
    window_start = std::min(window_start, watch.fault_time);
    window_end = std::max(window_end, watch.last_refresh);
  }
}

void long_final() {
  // Records that changed the top ten and never reached the wire
  for (int port = 0; port < cda::NUM_PUBLISH; port++) close_refresh(port);
  if (!pending.empty() && harness.long_mode)
    fail("latency: " + std::to_string(pending.size()) +
         " records changed the top ten and no frame carried them");

  int64_t window_start = INT64_MAX, window_end = 0;
  bool purged = !harness.purges.empty();
  if (purged) purge_report(window_start, window_end);
  bool windowed = purged && window_end > 0 &&
                  (return_bound_us > 0.0 || harness.latency_p999_limit_ns > 0.0);

  // Per port return after the purge window
  int64_t back[cda::NUM_PUBLISH] = {INT64_MAX, INT64_MAX};
  double limit = harness.latency_p999_limit_ns > 0.0 ? harness.latency_p999_limit_ns : 5000.0;
  if (windowed) {
    for (int port = 0; port < cda::NUM_PUBLISH; port++) {
      std::vector<const Sample*> after;
      for (const auto& sample : samples)
        if (sample.port == port && sample.feed >= window_end) after.push_back(&sample);
      std::sort(after.begin(), after.end(),
                [](const Sample* a, const Sample* b) { return a->feed < b->feed; });
      std::string name = "publish " + std::to_string(port);
      if (after.empty()) {
        note(name + ": no records after the purge");
        back[port] = window_end;
        continue;
      }
      back[port] = return_time(after, limit);
      if (back[port] == INT64_MAX) {
        fail(name + ": p99.9 never back at " + number(limit) + " ns within the run (" +
             std::to_string(after.size()) + " records after the purge)");
        continue;
      }
      double micro = static_cast<double>(back[port] - window_end) / PS_PER_US;
      std::string text = name + ": p99.9 back at " + number(limit) + " ns " + number(micro, 1) +
                         " us after the last refresh of the purge";
      if (return_bound_us > 0.0 && micro > return_bound_us)
        fail(text + ", bound " + number(return_bound_us) + " us");
      else
        note(text + (return_bound_us > 0.0 ? ", bound " + number(return_bound_us) + " us" : ""));
    }
  }

  // Latency by 250 us of feed time from the first fault, to show where each
  // port recovers
  if (windowed) {
    constexpr int64_t BIN = 250 * PS_PER_US;
    std::map<std::pair<int, int64_t>, std::vector<double>> bins;
    for (const auto& sample : samples)
      if (sample.feed >= window_start - 2 * BIN)
        bins[{sample.port, (sample.feed - window_start + 2 * BIN) / BIN - 2}].push_back(sample.total_ns);
    for (auto& [key, values] : bins) {
      Summary summary = summarize(values);
      std::printf("PROFILE publish %d, %6.0f us from the fault: %5zu records, p99.9 %9.0f ns, max %9.0f ns\n",
                  key.first, static_cast<double>(key.second * BIN) / PS_PER_US, summary.count,
                  summary.p999, summary.maximum);
    }
  }

  // Latency outside and inside the purge windows
  std::vector<const Sample*> outside;
  std::vector<double> all, outside_values, inside_values, recovery_values[cda::NUM_PUBLISH];
  size_t conflated = 0;
  for (const auto& sample : samples) {
    all.push_back(sample.total_ns);
    if (sample.conflated) conflated++;
    // A record whose feed frame ends or whose publish frame starts inside the
    // purge window belongs to it
    int64_t wire = sample.feed + static_cast<int64_t>(sample.total_ns * PS_PER_NS);
    bool inside = windowed && sample.feed < window_end && wire >= window_start;
    bool recovering = windowed && !inside && sample.feed >= window_end &&
                      sample.feed < back[sample.port];
    if (inside) inside_values.push_back(sample.total_ns);
    else if (recovering) recovery_values[sample.port].push_back(sample.total_ns);
    else {
      outside.push_back(&sample);
      outside_values.push_back(sample.total_ns);
    }
  }

  if (!all.empty()) {
    Summary every = summarize(all);
    note("latency, every record: " + describe(every) + ", " + std::to_string(conflated) +
         " measured to a refresh");
  }
  Summary judged = summarize(outside_values);
  if (windowed) {
    note("latency outside the purge windows: " + describe(judged));
    note("latency inside the purge window: " + describe(summarize(inside_values)));
    for (int port = 0; port < cda::NUM_PUBLISH; port++)
      note("latency while publish " + std::to_string(port) + " recovers: " +
           describe(summarize(recovery_values[port])));
  }

  if (harness.latency_p999_limit_ns > 0.0) {
    std::string frames = traffic.per_frame ? ", feed frames of " + std::to_string(traffic.per_frame) +
                                             " records" : "";
    if (judged.count == 0)
      fail("p99.9 latency: no record to judge");
    else if (judged.p999 > harness.latency_p999_limit_ns)
      fail("p99.9 latency " + number(judged.p999) + " ns above " +
           number(harness.latency_p999_limit_ns) + " ns" + frames);
    else
      note("p99.9 latency " + number(judged.p999) + " ns within " +
           number(harness.latency_p999_limit_ns) + " ns" + frames);
  }

  if (harness.latency_limit_ns > 0.0) {
    if (samples.empty()) fail("latency limit set but no update was published");
    double maximum = 0.0;
    for (const auto& sample : samples) maximum = std::max(maximum, sample.total_ns);
    if (maximum > harness.latency_limit_ns)
      fail("latency " + number(maximum) + " ns above " + number(harness.latency_limit_ns) + " ns");
  }

  if (every_port_required) {
    for (int group = 0; group < cda::NUM_VENUES + cda::NUM_PUBLISH; group++) {
      bool feed = group < cda::NUM_VENUES;
      int index = feed ? group : group - cda::NUM_VENUES;
      std::vector<double> values;
      for (const auto& sample : samples)
        if ((feed ? sample.venue : sample.port) == index) values.push_back(sample.total_ns);
      std::string name = (feed ? "feed port " : "publish port ") + std::to_string(index);
      Summary summary = summarize(values);
      if (!summary.count) fail(name + ": no record measured");
      else if (harness.latency_limit_ns > 0.0 && summary.maximum > harness.latency_limit_ns)
        fail(name + ": " + describe(summary) + ", limit " + number(harness.latency_limit_ns) + " ns");
      else note(name + ": " + describe(summary));
    }
  }

  // Rates of the traffic model
  if (traffic_updates && traffic_last > traffic_first) {
    double span_us = static_cast<double>(traffic_last - traffic_first) / PS_PER_US;
    double updates = static_cast<double>(traffic_updates) / span_us;
    double deltas = static_cast<double>(traffic_deltas) / span_us;
    double changing = static_cast<double>(traffic_changing) / static_cast<double>(traffic_updates);
    std::string text = "traffic: " + std::to_string(traffic_updates) + " updates applied over " +
                       number(span_us, 1) + " us, " + number(updates, 2) + " M updates/s, " +
                       number(deltas, 2) + " M model deltas/s, " + number(100.0 * changing, 2) +
                       "% change the top ten, " + std::to_string(traffic.drops) +
                       " records out of range, " + std::to_string(traffic.redraws) + " redraws";
    note(text);
    if (update_rate_target > 0.0 &&
        std::fabs(updates - update_rate_target) > update_rate_target * update_rate_percent / 100.0)
      fail("update rate " + number(updates, 2) + " M/s outside " + number(update_rate_target, 1) +
           " M/s +-" + number(update_rate_percent) + "%");
    if (delta_rate_target > 0.0) {
      if (std::fabs(deltas - delta_rate_target) > delta_rate_target * delta_rate_percent / 100.0)
        fail("model delta rate " + number(deltas, 2) + " M/s outside " + number(delta_rate_target, 1) +
             " M/s +-" + number(delta_rate_percent) + "%");
      if (changing < 0.95)
        fail("only " + number(100.0 * changing, 2) + "% of updates change the top ten");
    }
  } else if (update_rate_target > 0.0 || delta_rate_target > 0.0) {
    fail("traffic rates: no traffic update was applied");
  }
  if (adjust_range_check) fail("adjust_range: read never answered");

  if (harness.long_mode && !outside.empty()) stage_table(outside);
  if (harness.long_mode && purged) sweep_report();
}

}  // namespace tb
