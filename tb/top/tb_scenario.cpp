// ============================================================================
// tb_scenario.cpp
// Scenario file reader, executor and feed traffic
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>

#include "tb_harness.hpp"
#include "tb_top_checks.hpp"

namespace tb {

// ============================================================================
// Register map
// ============================================================================

constexpr uint16_t REG_ID               = 0x0000;
constexpr uint16_t REG_VENUE_ENABLE     = 0x0002;
constexpr uint16_t REG_VENUE_FAULT      = 0x0003;
constexpr uint16_t REG_DOMAIN_RESET     = 0x0004;
constexpr uint16_t REG_RESET_STATUS     = 0x0005;
constexpr uint16_t REG_FEED_BASE        = 0x1000;
constexpr uint16_t REG_FEED_COUNTERS    = 0x0010;
constexpr uint16_t REG_VENUE_STATE      = 0x2000;
constexpr uint16_t REG_HOST_READ        = 0x2002;
constexpr uint16_t REG_HOST_READ_STATUS = 0x2003;
constexpr uint16_t REG_HIGH_WATER       = 0x2004;
constexpr uint16_t REG_HOST_READ_LEVELS = 0x2010;
constexpr uint16_t REG_ENGINE_COUNTERS  = 0x2041;
constexpr uint16_t REG_ENGINE_UNSURE    = 0x2049;
constexpr uint16_t REG_PORT_TABLE       = 0x3000;
constexpr uint16_t REG_COST_BASE        = 0x4000;
constexpr uint16_t REG_SRAM_STATUS      = 0x6000;
constexpr uint16_t REG_SRAM_COUNTERS    = 0x6011;
constexpr uint16_t REG_PUBLISH_BASE     = 0x7000;

constexpr uint32_t ID_VALUE             = 0xcda10001;
constexpr uint32_t RESET_STATUS_LOCK    = 0x200;

// Instrument i is centred on PRICE_CENTRE + PRICE_SPAN i, levels a tick apart
constexpr int32_t PRICE_CENTRE = 1000000;
constexpr int32_t PRICE_SPAN   = 1000;

struct Command {
  int line = 0;
  std::vector<std::string> words;
};

static std::vector<Command> commands;
static size_t next_command = 0;
static int64_t wait_until = 0;
static bool waiting = false;
static int64_t wait_deadline = 0;
static int64_t quiet_ps = 0;
static uint32_t poll_mask = 0;
static uint32_t poll_state = 0;
static bool poll_sent = false;
static bool poll_matched = false;
static std::string poll_last = "no answer";
static bool poll_sram = false;           // wait_ready's second stage
static std::string scenario_name;

// Host READ in flight: started, waiting for the status, reading the levels
struct HostRead {
  int  instrument = 0;
  int  side = 0;
  int  stage = 0;
  bool sent = false;
  uint16_t seq16 = 0;
};
static HostRead host_read;

// ============================================================================
// Word parsing
// ============================================================================

static bool parse_number(const std::string& text, int64_t& value) {
  try {
    size_t used = 0;
    value = std::stoll(text, &used, 0);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

static bool parse_double(const std::string& text, double& value) {
  try {
    size_t used = 0;
    value = std::stod(text, &used);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

static bool parse_range(const std::string& text, int& first, int& last) {
  auto dash = text.find('-');
  int64_t a = 0, b = 0;
  if (dash == std::string::npos) {
    if (!parse_number(text, a)) return false;
    b = a;
  } else if (!parse_number(text.substr(0, dash), a) ||
             !parse_number(text.substr(dash + 1), b)) {
    return false;
  }
  first = static_cast<int>(a);
  last  = static_cast<int>(b);
  return first <= last;
}

static bool parse_side(const std::string& text, int& side) {
  if (text == "bid") side = 0;
  else if (text == "ask") side = 1;
  else if (text == "both") side = 2;
  else return false;
  return true;
}

static bool parse_state(const std::string& text, uint32_t& state) {
  static const char* names[] = {"OUT", "WAIT_SNAPSHOT", "SNAPSHOT", "LIVE", "DRAIN", "PURGE"};
  for (uint32_t i = 0; i < 6; i++) {
    if (text == names[i]) {
      state = i;
      return true;
    }
  }
  return false;
}

// Key/value options after the fixed words, for example "rate 2.0"
using Options = std::map<std::string, std::string>;

static bool parse_options(const std::vector<std::string>& words, size_t from, Options& options) {
  if ((words.size() - from) % 2) return false;
  for (size_t i = from; i < words.size(); i += 2) options[words[i]] = words[i + 1];
  return true;
}

// ============================================================================
// Bridge commands
// ============================================================================

static void put16(std::vector<uint8_t>& bytes, uint32_t value) {
  bytes.push_back(static_cast<uint8_t>(value >> 8));
  bytes.push_back(static_cast<uint8_t>(value));
}

static void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value);
}

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

static BridgeCommand register_write(uint16_t address, uint32_t data) {
  BridgeCommand command;
  command.bytes = {0x01};
  put16(command.bytes, address);
  put32(command.bytes, data);
  command.response_code = 0x81;
  command.text = "write " + hex(address) + " " + hex(data);
  return command;
}

static BridgeCommand register_read(uint16_t address) {
  BridgeCommand command;
  command.bytes = {0x02};
  put16(command.bytes, address);
  command.response_code = 0x82;
  command.words = 1;
  command.text = "read " + hex(address);
  return command;
}

static BridgeCommand burst_write(uint16_t address, const std::vector<uint32_t>& data) {
  BridgeCommand command;
  command.bytes = {0x03};
  put16(command.bytes, address);
  command.bytes.push_back(static_cast<uint8_t>(data.size() & 0xff));
  for (auto word : data) put32(command.bytes, word);
  command.response_code = 0x83;
  command.text = "burst write " + hex(address) + " of " + std::to_string(data.size());
  return command;
}

static BridgeCommand burst_read(uint16_t address, int count) {
  BridgeCommand command;
  command.bytes = {0x04};
  put16(command.bytes, address);
  command.bytes.push_back(static_cast<uint8_t>(count & 0xff));
  command.response_code = 0x84;
  command.words = count;
  command.text = "burst read " + hex(address) + " of " + std::to_string(count);
  return command;
}

static void write_cost(int venue, int instrument, int side, int32_t cost) {
  uint16_t address = static_cast<uint16_t>(REG_COST_BASE + 0x400 * venue + 2 * instrument + side);
  BridgeCommand command = register_write(address, static_cast<uint32_t>(cost) & 0x3ffff);
  command.done = [venue, instrument, side, cost](const BridgeCommand& done) {
    if (done.status == 0) harness.costs.write(venue, instrument, side, cost);
  };
  bridge_send(std::move(command));
}

static void configure(const Options& options) {
  BridgeCommand identify = register_read(REG_ID);
  identify.expect_value = ID_VALUE;
  bridge_send(std::move(identify));

  // Feed ports take the model's default addresses
  for (int port = 0; port < cda::NUM_VENUES; port++) {
    const cda::FeedAddress& address = harness.feed_addresses[port];
    uint16_t base = static_cast<uint16_t>(REG_FEED_BASE + 0x100 * port);
    bridge_send(register_write(base + 0, static_cast<uint32_t>(address.destination_mac >> 32)));
    bridge_send(register_write(base + 1, static_cast<uint32_t>(address.destination_mac)));
    bridge_send(register_write(base + 2, address.destination_ip));
    bridge_send(register_write(base + 3, address.destination_port));
  }

  // Publish ports
  for (int port = 0; port < cda::NUM_PUBLISH; port++) {
    cda::PublishAddress& address = harness.publish_addresses[port];
    address.destination_mac  = 0x01005e7f0010ull + static_cast<uint64_t>(port);
    address.source_mac       = 0x02cda0000100ull + static_cast<uint64_t>(port);
    address.source_ip        = 0xc0a86401u + static_cast<uint32_t>(port);
    address.destination_ip   = 0xef7f0010u + static_cast<uint32_t>(port);
    address.source_port      = static_cast<uint16_t>(40000 + port);
    address.destination_port = static_cast<uint16_t>(31000 + port);
    uint16_t base = static_cast<uint16_t>(REG_PUBLISH_BASE + 0x100 * port);
    bridge_send(register_write(base + 0, static_cast<uint32_t>(address.destination_mac >> 32)));
    bridge_send(register_write(base + 1, static_cast<uint32_t>(address.destination_mac)));
    bridge_send(register_write(base + 2, static_cast<uint32_t>(address.source_mac >> 32)));
    bridge_send(register_write(base + 3, static_cast<uint32_t>(address.source_mac)));
    bridge_send(register_write(base + 4, address.source_ip));
    bridge_send(register_write(base + 5, address.destination_ip));
    BridgeCommand last = register_write(base + 6, static_cast<uint32_t>(address.source_port) << 16 |
                                                      address.destination_port);
    last.done = [port](const BridgeCommand&) {
      harness.decoders[port].set_address(harness.publish_addresses[port]);
      harness.addresses_from[port] = now_ps();
    };
    bridge_send(std::move(last));
  }

  // Instrument split, even to port 0 unless the scenario asks for halves or
  // for three instruments in five on port 0
  bool halves = options.count("split") && options.at("split") == "halves";
  bool sixty = options.count("split") && options.at("split") == "60";
  for (int block = 0; block < 2; block++) {
    std::vector<uint32_t> data;
    for (int i = 0; i < 256; i++) {
      int instrument = 256 * block + i;
      int port = halves ? instrument / 256 : sixty ? (instrument % 5 < 3 ? 0 : 1) : instrument & 1;
      data.push_back(static_cast<uint32_t>(port));
    }
    BridgeCommand write = burst_write(static_cast<uint16_t>(REG_PORT_TABLE + 256 * block), data);
    write.done = [block, data](const BridgeCommand&) {
      for (int i = 0; i < 256; i++) {
        int instrument = 256 * block + i;
        int previous = harness.port_table[instrument];
        if (previous != static_cast<int>(data[i])) {
          harness.port_moving[instrument] = true;
          harness.port_refresh_due[instrument] = previous >= 0;
        }
        harness.port_table[instrument] = static_cast<int>(data[i]);
      }
    };
    bridge_send(std::move(write));
  }

  if (options.count("high_water")) {
    int64_t value = 0;
    parse_number(options.at("high_water"), value);
    bridge_send(register_write(REG_HIGH_WATER, static_cast<uint32_t>(value)));
  }
}

// ============================================================================
// Feed traffic
// ============================================================================

static uint64_t held_key(int instrument, int side, int32_t price) {
  return static_cast<uint64_t>(instrument) << 40 | static_cast<uint64_t>(side) << 32 |
         static_cast<uint32_t>(price);
}

static int32_t level_price(int instrument, int side, int depth_index) {
  int32_t centre = PRICE_CENTRE + PRICE_SPAN * instrument;
  return side == 0 ? centre - 1 - depth_index : centre + 1 + depth_index;
}

static cda::FeedRecord level_record(int venue, int side, int instrument, int32_t price,
                                    uint32_t new_qty, std::optional<uint32_t> old_qty) {
  FeedHandler& handler = harness.handlers[venue];
  uint64_t key = held_key(instrument, side, price);
  uint32_t held = handler.held.count(key) ? handler.held[key] : 0;

  cda::FeedRecord record;
  record.kind       = cda::WIRE_LEVEL;
  record.side       = static_cast<uint8_t>(side);
  record.instrument = static_cast<uint16_t>(instrument);
  record.raw_price  = price;
  record.old_qty    = old_qty ? *old_qty : held;
  record.new_qty    = new_qty;
  if (new_qty) handler.held[key] = new_qty;
  else handler.held.erase(key);
  return record;
}

// A rate in records per microsecond spaces the frames out
static void send_records(int venue, std::vector<cda::FeedRecord>& records, double rate = 0.0) {
  FeedHandler& handler = harness.handlers[venue];
  size_t offset = 0;
  while (offset < records.size()) {
    size_t count = std::min<size_t>(records.size() - offset, cda::MAX_FEED_RECORDS);
    cda::FeedFrame frame;
    frame.venue     = static_cast<uint8_t>(venue);
    frame.first_seq = handler.next_seq;
    frame.records.assign(records.begin() + offset, records.begin() + offset + count);
    handler.next_seq += static_cast<uint32_t>(count);
    int64_t not_before = 0;
    if (rate > 0.0) {
      not_before = std::max(now_ps(), handler.paced_until);
      handler.paced_until = not_before + static_cast<int64_t>(count / rate * PS_PER_US);
    }
    feed_queue_frame(venue, frame, handler.next_faults, handler.next_line_error, not_before);

    // A damaged frame is sent again intact, as a feed handler would
    if (handler.next_faults.bad_fcs || handler.next_line_error)
      feed_queue_frame(venue, frame, cda::FeedFaults{}, false);
    handler.next_faults = cda::FeedFaults{};
    handler.next_line_error = false;
    offset += count;
  }
  records.clear();
}

static void snapshot(int venue, int first, int last, int depth, int per_frame, double rate) {
  FeedHandler& handler = harness.handlers[venue];
  handler.held.clear();

  std::uniform_int_distribution<uint32_t> quantity(1, 1000);
  std::vector<cda::FeedRecord> records;
  cda::FeedRecord begin;
  begin.kind = cda::WIRE_SNAP_BEGIN;
  records.push_back(begin);

  auto flush = [&]() {
    if (static_cast<int>(records.size()) >= per_frame) send_records(venue, records, rate);
  };

  for (int instrument = first; instrument <= last; instrument++) {
    for (int side = 0; side < 2; side++) {
      for (int level = 0; level < depth; level++) {
        int32_t price = level_price(instrument, side, level + venue % 3);
        records.push_back(level_record(venue, side, instrument, price, quantity(harness.random), 0u));
        flush();
      }
    }
  }

  cda::FeedRecord end;
  end.kind = cda::WIRE_SNAP_END;
  records.push_back(end);
  send_records(venue, records, rate);
}

static void stream_frames(int64_t now) {
  for (auto& stream : harness.streams) {
    for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
      if (!(stream.venue_mask >> venue & 1) || !stream.left[venue]) continue;
      if (now < stream.next_frame[venue] || harness.transmitters[venue].queue.size() > 3)
        continue;
      if (!harness.transmitters[venue].link_up) continue;

      std::uniform_int_distribution<int> instrument_pick(stream.first_instrument,
                                                         stream.last_instrument);
      std::uniform_int_distribution<int> depth_pick(stream.depth_from, stream.depth - 1);
      std::uniform_int_distribution<int> percent(0, 99);
      std::uniform_int_distribution<uint32_t> quantity(1, stream.max_quantity);

      std::vector<cda::FeedRecord> records;
      int count = static_cast<int>(std::min<uint64_t>(stream.per_frame, stream.left[venue]));
      for (int i = 0; i < count; i++) {
        int instrument = instrument_pick(harness.random);
        int side = stream.side_mode == 2 ? percent(harness.random) & 1 : stream.side_mode;
        int32_t price = level_price(instrument, side, depth_pick(harness.random));
        FeedHandler& handler = harness.handlers[venue];
        bool holds = handler.held.count(held_key(instrument, side, price)) != 0;
        uint32_t next = holds && percent(harness.random) < stream.delete_percent
                            ? 0u : quantity(harness.random);
        records.push_back(level_record(venue, side, instrument, price, next, std::nullopt));
      }
      stream.left[venue] -= static_cast<uint64_t>(count);
      send_records(venue, records);

      double step_us = static_cast<double>(count) / stream.rate_per_us;
      stream.next_frame[venue] += static_cast<int64_t>(step_us * PS_PER_US);
      if (stream.next_frame[venue] < now) stream.next_frame[venue] = now;
    }
  }
}

// ============================================================================
// Reading the file
// ============================================================================

static const std::map<std::string, std::pair<size_t, size_t>> word_counts = {
  {"seed", {2, 2}},          {"time_limit_us", {2, 2}},  {"clock", {3, 4}},
  {"bridge_stall", {2, 2}},  {"fairness", {2, 2}},       {"wait_us", {2, 2}},
  {"wait_ready", {1, 1}},    {"configure", {1, 5}},      {"cost", {5, 5}},
  {"costs", {6, 6}},         {"enable", {2, 2}},         {"snapshot", {2, 12}},
  {"stream", {1, 40}},       {"level", {6, 8}},          {"send", {2, 2}},
  {"gap", {3, 3}},           {"bad_fcs", {2, 2}},        {"line_error", {2, 2}},
  {"link", {3, 3}},          {"fault", {2, 2}},          {"purge_watch", {3, 3}},
  {"domain_reset", {2, 2}},  {"write", {3, 5}},          {"read", {2, 8}},
  {"wait_venue", {3, 5}},    {"wait_idle", {1, 5}},      {"latency_limit_ns", {2, 2}},
  {"latency_p999_limit_ns", {2, 2}}, {"high_water", {2, 2}},
  {"latency_reset", {1, 1}},  {"check_feed_counters", {2, 2}},
  {"check_engine_counters", {1, 1}}, {"check_sram_counters", {1, 1}},
  {"host_read", {3, 3}},
};

// Commands of the reset, bridge and venue tests, kept apart from the above
static const std::map<std::string, std::pair<size_t, size_t>> top_word_counts = {
  {"host_reset", {1, 7}},        {"board_reset", {1, 3}},      {"pll_unlock", {1, 3}},
  {"check_release", {3, 8}},     {"arm_first_frame", {2, 2}},  {"sram_flip", {6, 7}},
  {"check_counters", {1, 11}},   {"reset_probe", {4, 8}},      {"venue_enable", {2, 2}},
  {"marker", {3, 3}},            {"raw", {2, 80}},             {"burst_costs", {4, 4}},
  {"check_costs", {4, 6}},       {"burst_read", {3, 11}},       {"burst_write", {4, 6}},
  {"check_port_table", {1, 1}},  {"check_feed_registers", {2, 2}},
  {"check_publish_registers", {1, 1}}, {"host_read_twice", {3, 3}},
  {"expect_uncorrectable", {2, 2}},    {"check_held_requests", {1, 1}},
  {"check_crossings", {1, 1}},   {"return_peak", {1, 1}},
  {"feed_counters_exact", {2, 2}}, {"expect_led", {3, 3}},  {"read_fast", {3, 5}},
  {"expect_clears", {2, 2}},    {"expect_event", {4, 4}},   {"filler", {3, 3}},
  {"wait_line", {2, 2}},        {"expect_refresh_cut_case", {1, 1}},
  {"mdio_write", {4, 4}},       {"mdio_read", {3, 4}},      {"expect_phy_reset", {2, 2}},
  {"expect_mdio_frames", {2, 3}}, {"fault_mask", {2, 2}},   {"expect_faults_together", {2, 2}},
  {"expect_corner", {2, 2}},    {"read_either", {4, 4}},
};

static const std::pair<size_t, size_t>* word_range(const std::string& verb) {
  auto known = word_counts.find(verb);
  if (known != word_counts.end()) return &known->second;
  auto top_known = top_word_counts.find(verb);
  if (top_known != top_word_counts.end()) return &top_known->second;
  return long_word_range(verb);
}

bool scenario_load(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    fail("cannot open scenario " + path);
    return false;
  }
  scenario_name = path.substr(path.find_last_of('/') + 1);

  std::string text;
  int line = 0;
  bool ok = true;
  bool planted = harness.plant == "bad_line";
  while (std::getline(file, text) || planted) {
    if (file.eof() && planted) {
      text = "bogus_command 1";
      planted = false;
    }
    line++;
    auto hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream stream(text);
    Command command;
    command.line = line;
    for (std::string word; stream >> word;) command.words.push_back(word);
    if (command.words.empty()) continue;

    // Mode prefix
    if (command.words[0] == "short" || command.words[0] == "long") {
      bool wanted = (command.words[0] == "long") == harness.long_mode;
      command.words.erase(command.words.begin());
      if (command.words.empty()) {
        fail(path + ":" + std::to_string(line) + ": mode prefix without a command");
        ok = false;
        continue;
      }
      if (!wanted) {
        if (!word_range(command.words[0])) {
          fail(path + ":" + std::to_string(line) + ": unknown command " + command.words[0]);
          ok = false;
        }
        continue;
      }
    }

    const auto* range = word_range(command.words[0]);
    if (!range || command.words.size() < range->first || command.words.size() > range->second) {
      fail(path + ":" + std::to_string(line) + ": cannot parse '" + text + "'");
      ok = false;
      continue;
    }
    commands.push_back(command);
  }
  return ok;
}

// ============================================================================
// Execution
// ============================================================================

static bool bad_line(const Command& command, const std::string& why) {
  fail(scenario_name + ":" + std::to_string(command.line) + ": " + why);
  return false;
}

static bool number_at(const Command& command, size_t index, int64_t& value) {
  if (index >= command.words.size() || !parse_number(command.words[index], value))
    return bad_line(command, "expected a number at word " + std::to_string(index + 1));
  return true;
}

static bool venue_at(const Command& command, size_t index, int& venue) {
  int64_t value = 0;
  if (!number_at(command, index, value)) return false;
  if (value < 0 || value >= cda::NUM_VENUES) return bad_line(command, "venue out of range");
  venue = static_cast<int>(value);
  return true;
}

static void start_poll(uint32_t mask, uint32_t state) {
  poll_last    = "no answer";
  poll_mask    = mask;
  poll_state   = state;
  poll_sent    = false;
  poll_matched = false;
}

// ============================================================================
// Top-level checks: resets, bridge, registers and venue lifecycle
// ============================================================================

constexpr uint16_t REG_SCRATCH          = 0x0001;
constexpr uint16_t REG_ENGINE_BLOCK     = 0x2040;
constexpr uint16_t REG_SRAM_BLOCK       = 0x6010;
constexpr uint16_t REG_PUBLISH_COUNTERS = 0x0010;
constexpr uint16_t REG_PUB_FRAME_SEQ    = 0x0007;

constexpr int STATUS_OK      = 0;
constexpr int STATUS_TIMEOUT = 1;
constexpr int STATUS_STATE   = 3;


// Blocking top-level commands
struct TopWait {
  int      stage    = 0;
  int64_t  hold_ps  = 0;
  int64_t  deadline = 0;
  uint16_t address  = 0;
  int      status   = 0;
  double   within   = 0.0;
  uint32_t command  = 0;                 // MDIO_COMMAND of mdio_read and mdio_write
  bool     no_phy   = false;
  int64_t  send_address = -1;            // host_reset on_write: the write in flight
  uint32_t send_value   = 0;
  int64_t  next_poll = 0;
  uint32_t result   = 0;
  int      attempts = 0;
};

constexpr int HOST_READ_ATTEMPTS = 8;

constexpr uint16_t REG_MDIO_COMMAND = 0x0011;
constexpr uint16_t REG_MDIO_STATUS  = 0x0012;
static TopWait top_wait;

static std::string counter_text(const char* name, uint64_t read, uint64_t expected) {
  return std::string(name) + " reads " + std::to_string(read) + ", expected " +
         std::to_string(expected);
}

static bool option_number(const Options& options, const std::string& key, int64_t& value) {
  auto found = options.find(key);
  return found != options.end() && parse_number(found->second, value);
}

// Every engine, SRAM and publish counter against a count kept beside the
// design, each from the last reset of its domain
static void check_counters(const Options& options) {
  int64_t value = 0;

  // Engine counters, adjust_range to merge_ops
  uint64_t out_of_range = 0;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    for (const auto& expected : harness.venues[venue].entries) {
      if (expected.entry.kind == cda::FeedKind::Level &&
          !cda::make_update(harness.costs, venue, expected.entry))
        out_of_range++;
    }
  }
  std::optional<uint64_t> adjust_range;
  if (option_number(options, "adjust_range", value)) adjust_range = static_cast<uint64_t>(value);
  else if (out_of_range == 0) adjust_range = 0;
  else fail("check_counters: " + std::to_string(out_of_range) +
            " records were adjusted out of range, so adjust_range needs its count");

  std::optional<uint64_t> sweeps;
  if (option_number(options, "sweeps", value)) sweeps = static_cast<uint64_t>(value);
  int64_t ignored = 0;
  option_number(options, "ignored", ignored);
  std::optional<uint64_t> negative;
  if (option_number(options, "negative", value)) negative = static_cast<uint64_t>(value);

  BridgeCommand engine = burst_read(REG_ENGINE_BLOCK, 10);
  engine.done = [adjust_range, sweeps, ignored, negative](const BridgeCommand& done) {
    if (done.result.size() != 10) return;
    const EngineCounts& counts = top.engine;
    uint64_t unrefreshed = 0;
    for (uint16_t seq : counts.purge_last)
      if (!counts.refreshed.count(seq)) unrefreshed++;
    const uint64_t expected[10] = {
      adjust_range.value_or(done.result[0]),
      harness.ladders.depth_drop_count() - counts.depth_drop_base,
      harness.ladders.correct_stale_count() - counts.correct_stale_base,
      negative.value_or(counts.negative),
      0,
      counts.refreshes,
      sweeps.value_or(counts.sweeps),
      static_cast<uint64_t>(ignored),
      counts.ops,
      harness.ladders.correct_unsure_count() - counts.correct_unsure_base};
    static const char* names[10] = {"adjust_range", "engine_depth_drop", "engine_correct_stale",
                                    "delta_negative", "delta_marks", "delta_refreshes",
                                    "purge_sweeps", "venue_snapshot_ignored", "merge_ops",
                                    "engine_correct_unsure"};
    for (int i = 0; i < 10; i++) {
      if (i == 4) continue;
      if (done.result[i] != static_cast<uint32_t>(expected[i]))
        fail(counter_text(names[i], done.result[i], static_cast<uint32_t>(expected[i])));
    }

    // Marks are bounded rather than counted, because which cause marks an
    // instrument first depends on queue fill. A READ_REFRESH pair is issued
    // only for a marked instrument and ends its mark, and every mark ends in
    // a refresh pair or in a PURGE_LAST pair that makes none.
    uint64_t fewest = counts.read_refresh_pairs;
    uint64_t most   = counts.refresh_pairs + unrefreshed;
    if (done.result[4] < fewest || done.result[4] > most)
      fail("delta_marks reads " + std::to_string(done.result[4]) + ", expected " +
           std::to_string(fewest) + " to " + std::to_string(most));
    note("engine counters compared: " + std::to_string(counts.ops) + " ops, " +
         std::to_string(counts.refreshes) + " side refreshes, " +
         std::to_string(counts.refresh_reads) + " refresh READ pairs, " +
         std::to_string(counts.refresh_pairs) + " refresh pairs sent, " +
         std::to_string(done.result[4]) + " marks, " +
         std::to_string(unrefreshed) + " PURGE_LAST pairs without a refresh, " +
         std::to_string(counts.sweeps) + " sweeps");
  };
  bridge_send(std::move(engine));

  // Next merge number, 16 bits from 0 after the engine reset
  BridgeCommand merge_seq = register_read(0x2005);
  merge_seq.done = [](const BridgeCommand& done) {
    if (done.result.empty()) return;
    uint32_t expected = static_cast<uint32_t>(top.engine.ops & 0xffff);
    if (done.result[0] != expected)
      fail(counter_text("MERGE_SEQ", done.result[0], expected));
  };
  bridge_send(std::move(merge_seq));

  // SRAM counters, sram_requests to sram_purge_reads
  BridgeCommand sram = burst_read(REG_SRAM_BLOCK, 5);
  sram.done = [](const BridgeCommand& done) {
    if (done.result.size() != 5) return;
    const cda::SramCounters& model = harness.sram_model.counters();
    // A request counts once the controller has carried it out. Requests lost
    // in the FIFO by a reset were never taken, and a clk_eng reset drops the
    // purge being read and those queued behind it, so a purge counts only
    // once its 32 words were seen on the bus.
    const SramCounts& counts = top.sram;
    uint64_t taken = counts.taken_kind[0] + counts.taken_kind[1] + counts.taken_kind[2];
    uint64_t purges_cut = counts.taken_kind[2] - counts.purges_read;
    const uint64_t expected[5] = {
      taken - purges_cut,
      model.sram_mismatch - counts.mismatch_base,
      model.sram_corrected - counts.corrected_base,
      top.uncorrectable_events - counts.events_base,
      counts.purge_words};
    static const char* names[5] = {"sram_requests", "sram_mismatch", "sram_corrected",
                                   "sram_uncorrectable", "sram_purge_reads"};
    for (int i = 0; i < 5; i++) {
      // A checked update that waited across an SRAM reset reads the zeroed
      // word, a mismatch that the model, which saw its op before the reset,
      // does not count; such updates widen the range by one each
      if (i == 1 && counts.early_checked && done.result[i] >= expected[i] &&
          done.result[i] <= expected[i] + counts.early_checked) {
        note("sram_mismatch reads " + std::to_string(done.result[i]) + ", within " +
             std::to_string(expected[i]) + " and " +
             std::to_string(expected[i] + counts.early_checked) +
             " for the checked updates that waited across the SRAM reset");
        continue;
      }
      if (done.result[i] != static_cast<uint32_t>(expected[i]))
        fail(counter_text(names[i], done.result[i], static_cast<uint32_t>(expected[i])));
    }
    std::ostringstream text;
    text << "SRAM requests written to the FIFO by kind " << counts.offered_kind[0] << " "
         << counts.offered_kind[1] << " " << counts.offered_kind[2] << ", taken "
         << counts.taken_kind[0] << " " << counts.taken_kind[1] << " " << counts.taken_kind[2]
         << ", purges read in full " << counts.purges_read << ", purge words read "
         << counts.purge_words;
    note(text.str());
  };
  bridge_send(std::move(sram));

  // Publish counters and the next frame_seq of each port
  for (int port = 0; port < cda::NUM_PUBLISH; port++) {
    uint16_t base = static_cast<uint16_t>(REG_PUBLISH_BASE + 0x100 * port);
    BridgeCommand sequence = register_read(static_cast<uint16_t>(base + REG_PUB_FRAME_SEQ));
    sequence.done = [port](const BridgeCommand& done) {
      if (done.result.empty()) return;
      uint64_t frames = top.publish[port].frames;
      if (done.result[0] != static_cast<uint32_t>(frames))
        fail("PUB_FRAME_SEQ of port " + std::to_string(port) + " reads " +
             std::to_string(done.result[0]) + ", frames seen " + std::to_string(frames));
    };
    bridge_send(std::move(sequence));

    BridgeCommand counters = burst_read(static_cast<uint16_t>(base + REG_PUBLISH_COUNTERS), 2);
    counters.done = [port](const BridgeCommand& done) {
      if (done.result.size() != 2) return;
      const PublishCounts& counts = top.publish[port];
      std::string where = "port " + std::to_string(port) + " ";
      // A frame cut by a reset takes a frame_seq but is not counted as sent
      uint64_t sent = counts.frames - counts.cut;
      if (done.result[0] != static_cast<uint32_t>(sent))
        fail(counter_text((where + "tx_frames").c_str(), done.result[0], sent));
      if (counts.cut) {
        note(where + "tx_deltas not compared: " + std::to_string(counts.cut) +
             " frames were cut by a reset and their deltas are not known");
      } else if (done.result[1] != static_cast<uint32_t>(counts.deltas)) {
        fail(counter_text((where + "tx_deltas").c_str(), done.result[1], counts.deltas));
      }
    };
    bridge_send(std::move(counters));
  }
}

// Reads of one register across a DOMAIN_RESET: each answer is OK with the
// expected value or TIMEOUT, and once answers are OK again they stay OK
struct ProbeState {
  std::vector<int>      statuses;
  std::vector<uint32_t> values;
  int                   count = 0;
};

static void reset_probe(uint32_t bits, uint16_t address, int count,
                        std::optional<uint32_t> expect, uint32_t mask, bool same) {
  auto state = std::make_shared<ProbeState>();
  state->count = count + 1;
  for (int i = 0; i <= count; i++) {
    if (i == 1) bridge_send(register_write(REG_DOMAIN_RESET, bits));
    BridgeCommand read = register_read(address);
    read.expect_status = -1;
    read.done = [state, address, expect, mask, same](const BridgeCommand& done) mutable {
      state->statuses.push_back(done.status);
      state->values.push_back(done.result.empty() ? 0 : done.result[0]);
      if (static_cast<int>(state->statuses.size()) != state->count) return;
      if (same && state->statuses[0] == STATUS_OK) expect = state->values[0];
      else if (same) fail("reset probe of " + hex(address) + ": read before the reset failed");
      int timeouts = 0;
      bool back = false;
      for (size_t i = 0; i < state->statuses.size(); i++) {
        int status = state->statuses[i];
        if (status == STATUS_TIMEOUT) {
          timeouts++;
          if (back) fail("reset probe of " + hex(address) + ": TIMEOUT after the domain answered again");
          if (state->values[i] != 0) fail("reset probe of " + hex(address) + ": TIMEOUT with data");
        } else if (status == STATUS_OK) {
          if (timeouts) back = true;
          if (back && expect && (state->values[i] & mask) != (*expect & mask))
            fail("reset probe of " + hex(address) + ": reads " + hex(state->values[i]) +
                 " after the reset, expected " + hex(*expect));
        } else {
          fail("reset probe of " + hex(address) + ": status " + std::to_string(status));
        }
      }
      note("reset probe of " + hex(address) + ": " + std::to_string(state->count - 1) +
           " reads after the reset, " + std::to_string(timeouts) + " answered TIMEOUT");
    };
    bridge_send(std::move(read));
  }
}

static uint16_t cost_address(int venue, int offset) {
  return static_cast<uint16_t>(REG_COST_BASE + 0x400 * venue + offset);
}

static bool top_execute(const Command& command, int64_t now) {
  const auto& words = command.words;
  const std::string& verb = words[0];
  int64_t value = 0;
  Options options;

  if (verb == "host_reset" || verb == "board_reset" || verb == "pll_unlock") {
    if (!parse_options(words, 1, options)) return bad_line(command, verb + " [for_us N]");
    double hold = verb == "pll_unlock" ? 20.0 : 1.0;
    if (options.count("for_us") && !parse_double(options["for_us"], hold))
      return bad_line(command, "for_us");
    int64_t send_address = -1;
    if (options.count("on_write")) {
      if (verb != "host_reset" || !option_number(options, "on_write", send_address) ||
          !option_number(options, "value", value))
        return bad_line(command, "host_reset on_write ADDRESS value V");
    }
    top_wait = TopWait{};
    top_wait.send_address = send_address;
    top_wait.send_value   = static_cast<uint32_t>(value);
    top_wait.hold_ps  = static_cast<int64_t>(hold * PS_PER_US);
    top_wait.deadline = now + top_wait.hold_ps + 500 * PS_PER_US;
    waiting = true;
  } else if (verb == "check_release") {
    int64_t domain = 0, channel = 0;
    if (!number_at(command, 1, domain) || domain < 0 || domain >= NUM_WATCH_DOMAINS ||
        !number_at(command, 2, channel) || channel < 0 || channel >= NUM_CHANNELS)
      return bad_line(command, "check_release DOMAIN CHANNEL [options]");
    std::vector<std::string> flags(words.begin() + 3, words.end());
    const ReleaseChannel& record = top.domains[domain].channels[channel];
    std::string where = "release of domain " + std::to_string(domain) + " channel " +
                        std::to_string(channel);
    if (record.first_edge == INT64_MIN) {
      fail(where + ": no release seen");
      return true;
    }
    note(where + " at " + time_text(record.first_edge) + ": first offer at edge " +
         std::to_string(record.offered) + ", first transfer at edge " +
         std::to_string(record.accepted));
    for (size_t i = 0; i < flags.size(); i++) {
      if (flags[i] == "offered_first") {
        if (!record.offered_at_first)
          fail(where + ": nothing offered in the first cycle, so the case was not made");
      } else if (flags[i] == "taken_within" && i + 1 < flags.size() &&
                 parse_number(flags[i + 1], value)) {
        i++;
        if (!record.accepted || record.accepted > value)
          fail(where + ": first transfer at edge " + std::to_string(record.accepted) +
               ", limit " + std::to_string(value));
      } else if (flags[i] == "not_taken_before" && i + 1 < flags.size() &&
                 parse_number(flags[i + 1], value)) {
        i++;
        if (record.accepted && record.accepted < value)
          fail(where + ": transfer at edge " + std::to_string(record.accepted) +
               ", before edge " + std::to_string(value));
      } else if (flags[i] == "first_op") {
        // First op after an engine reset, merge number 0 (specification 7.1)
        const EngineCounts& engine = top.engine;
        if (engine.first_time == INT64_MIN) {
          fail(where + ": no op since the engine reset");
        } else {
          note(where + ": first op is " + cda::name(static_cast<cda::OpKind>(engine.first_kind)) +
               " with merge number " + std::to_string(engine.first_seq) + ", " +
               std::to_string(static_cast<double>(engine.first_time - record.first_edge) / PS_PER_US) +
               " us after the release");
          if (engine.first_seq != 0) fail(where + ": first merge number is not 0");
        }
      } else if (flags[i] == "first_delta") {
        if (top.first_delta == INT64_MIN) fail(where + ": no delta offered since the release");
        else note(where + ": first delta offered " +
                  std::to_string(static_cast<double>(top.first_delta - record.first_edge) / PS_PER_US) +
                  " us after the release");
      } else {
        return bad_line(command, "check_release option " + flags[i]);
      }
    }
  } else if (verb == "arm_first_frame") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    FirstFrame& first = top.first_frame[venue];
    first.armed = true;
    first.frame = cda::FeedFrame{};
    first.frame.venue = static_cast<uint8_t>(venue);
    first.frame.first_seq = harness.handlers[venue].next_seq++;
    first.frame.records.push_back(level_record(venue, 0, 511, level_price(511, 0, 30), 1, std::nullopt));
  } else if (verb == "sram_flip") {
    int venue = 0, side = 0;
    int64_t instrument = 0, slot = 0, mask = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, instrument) ||
        !parse_side(words[3], side) || side == 2 || !number_at(command, 4, slot) ||
        !number_at(command, 5, mask))
      return bad_line(command, "sram_flip VENUE INSTRUMENT bid|ask SLOT MASK [after_zero]");
    uint32_t address = cda::Sram::address(venue, static_cast<int>(instrument), side,
                                          static_cast<int>(slot));
    if (words.size() == 7) {
      if (words[6] != "after_zero") return bad_line(command, "after_zero");
      top.flips_after_zero.push_back(SramFlip{address, static_cast<uint64_t>(mask)});
    } else {
      harness.sram_memory[address] ^= static_cast<uint64_t>(mask);
      harness.sram_model.flip(address, static_cast<uint64_t>(mask));
    }
  } else if (verb == "check_counters") {
    if (!parse_options(words, 1, options)) return bad_line(command, "check_counters options");
    for (const auto& [key, text] : options) {
      if (key != "ignored" && key != "sweeps" && key != "adjust_range" && key != "negative")
        return bad_line(command, "check_counters option " + key);
      if (!parse_number(text, value)) return bad_line(command, "check_counters " + key);
    }
    check_counters(options);
  } else if (verb == "reset_probe") {
    int64_t bits = 0, address = 0, count = 0;
    if (!number_at(command, 1, bits) || !number_at(command, 2, address) ||
        !number_at(command, 3, count) || count < 1 || !parse_options(words, 4, options))
      return bad_line(command, "reset_probe BITS ADDRESS COUNT [expect V] [mask M]");
    std::optional<uint32_t> expect;
    uint32_t mask = 0xffffffff;
    if (option_number(options, "expect", value)) expect = static_cast<uint32_t>(value);
    if (option_number(options, "mask", value)) mask = static_cast<uint32_t>(value);
    bool same = options.count("expect") && options["expect"] == "same";
    reset_probe(static_cast<uint32_t>(bits), static_cast<uint16_t>(address),
                static_cast<int>(count), expect, mask, same);
  } else if (verb == "venue_enable") {
    if (!number_at(command, 1, value)) return false;
    for (int venue = 0; venue < cda::NUM_VENUES; venue++)
      if (!(value >> venue & 1)) venue_fault_now(venue);
    bridge_send(register_write(REG_VENUE_ENABLE, static_cast<uint32_t>(value)));
  } else if (verb == "marker") {
    int venue = 0;
    if (!venue_at(command, 1, venue) || (words[2] != "begin" && words[2] != "end"))
      return bad_line(command, "marker VENUE begin|end");
    cda::FeedRecord record;
    record.kind = words[2] == "begin" ? cda::WIRE_SNAP_BEGIN : cda::WIRE_SNAP_END;
    // A SNAPSHOT_BEGIN ends the venue's book in every state that holds one,
    // so records from here on may be dropped until a snapshot is applied
    if (words[2] == "begin") {
      harness.handlers[venue].held.clear();
      venue_fault_now(venue);
    }
    harness.handlers[venue].pending.push_back(record);
  } else if (verb == "raw") {
    // raw BYTE... [response CODE WORDS STATUS]
    std::vector<uint8_t> bytes;
    size_t i = 1;
    for (; i < words.size() && words[i] != "response"; i++) {
      if (!parse_number(words[i], value) || value < 0 || value > 255)
        return bad_line(command, "raw byte " + words[i]);
      bytes.push_back(static_cast<uint8_t>(value));
    }
    if (i == words.size()) {
      for (auto byte : bytes) harness.bridge.out.push_back(byte);
    } else {
      int64_t code = 0, count = 0, status = 0;
      if (i + 4 != words.size() || !parse_number(words[i + 1], code) ||
          !parse_number(words[i + 2], count) || !parse_number(words[i + 3], status))
        return bad_line(command, "raw BYTE... response CODE WORDS STATUS");
      BridgeCommand raw;
      raw.bytes = bytes;
      raw.response_code = static_cast<uint8_t>(code);
      raw.words = static_cast<int>(count);
      raw.expect_status = code == 0xff ? -1 : static_cast<int>(status);
      raw.text = "raw command";
      bridge_send(std::move(raw));
    }
  } else if (verb == "burst_costs") {
    int venue = 0;
    int64_t offset = 0, count = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, offset) ||
        !number_at(command, 3, count) || count < 0 || count > 256)
      return bad_line(command, "burst_costs VENUE OFFSET COUNT");
    int words_sent = count == 0 ? 256 : static_cast<int>(count);
    std::uniform_int_distribution<int32_t> pick(-(1 << 17), (1 << 17) - 1);
    std::vector<uint32_t> data;
    std::vector<int32_t> costs;
    for (int k = 0; k < words_sent; k++) {
      costs.push_back(pick(harness.random));
      data.push_back(static_cast<uint32_t>(costs.back()) & 0x3ffff);
    }
    BridgeCommand write = burst_write(cost_address(venue, static_cast<int>(offset)), data);
    write.done = [venue, offset, costs](const BridgeCommand& done) {
      if (done.status != STATUS_OK) return;
      for (size_t k = 0; k < costs.size(); k++) {
        int entry = static_cast<int>(offset) + static_cast<int>(k);
        harness.costs.write(venue, entry / 2, entry & 1, costs[k]);
      }
    };
    bridge_send(std::move(write));
  } else if (verb == "check_costs") {
    int venue = 0;
    int64_t offset = 0, count = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, offset) ||
        !number_at(command, 3, count) || count < 0 || count > 256 ||
        !parse_options(words, 4, options))
      return bad_line(command, "check_costs VENUE OFFSET COUNT [status S]");
    int expect_status = STATUS_OK;
    if (option_number(options, "status", value)) expect_status = static_cast<int>(value);
    BridgeCommand read = burst_read(cost_address(venue, static_cast<int>(offset)),
                                    static_cast<int>(count));
    read.words = count == 0 ? 256 : static_cast<int>(count);
    read.expect_status = expect_status;
    read.done = [venue, offset](const BridgeCommand& done) {
      int wrong = 0;
      for (size_t k = 0; k < done.result.size(); k++) {
        int entry = static_cast<int>(offset) + static_cast<int>(k);
        int32_t model = harness.costs.cost(venue, entry / 2, entry & 1);
        if (static_cast<int32_t>(done.result[k]) == model) continue;
        if (wrong++ < 4)
          fail("cost of venue " + std::to_string(venue) + " entry " + std::to_string(entry) +
               " reads " + hex(done.result[k]) + ", model " + std::to_string(model));
      }
    };
    bridge_send(std::move(read));
  } else if (verb == "burst_read") {
    int64_t address = 0, count = 0;
    if (!number_at(command, 1, address) || !number_at(command, 2, count) || count < 0 ||
        count > 256 || !parse_options(words, 3, options))
      return bad_line(command, "burst_read ADDRESS COUNT [status S] [expect V] [mask M]");
    BridgeCommand read = burst_read(static_cast<uint16_t>(address), static_cast<int>(count));
    read.words = count == 0 ? 256 : static_cast<int>(count);
    if (options.count("status")) {
      if (options["status"] == "any") read.expect_status = -1;
      else if (option_number(options, "status", value)) read.expect_status = static_cast<int>(value);
    }
    std::optional<uint32_t> expect;
    uint32_t mask = 0xffffffff;
    if (option_number(options, "expect", value)) expect = static_cast<uint32_t>(value);
    if (option_number(options, "mask", value)) mask = static_cast<uint32_t>(value);

    // values V0,V1,... gives every word in turn
    std::vector<uint32_t> values;
    if (options.count("values")) {
      std::istringstream list(options["values"]);
      for (std::string item; std::getline(list, item, ',');) {
        if (!parse_number(item, value)) return bad_line(command, "values " + item);
        values.push_back(static_cast<uint32_t>(value));
      }
      if (static_cast<int>(values.size()) != read.words) return bad_line(command, "values count");
    }
    int expected_words = read.words;
    read.done = [address, expect, mask, expected_words, values](const BridgeCommand& done) {
      if (static_cast<int>(done.result.size()) != expected_words)
        fail("burst read of " + hex(static_cast<uint32_t>(address)) + " returned " +
             std::to_string(done.result.size()) + " words");
      for (size_t k = 0; k < values.size() && k < done.result.size(); k++) {
        if (done.result[k] != values[k])
          fail("burst read of " + hex(static_cast<uint32_t>(address)) + " word " +
               std::to_string(k) + " reads " + hex(done.result[k]) + ", expected " + hex(values[k]));
      }
      if (!expect) return;
      for (size_t k = 0; k < done.result.size(); k++) {
        if ((done.result[k] & mask) == (*expect & mask)) continue;
        fail("burst read of " + hex(static_cast<uint32_t>(address)) + " word " +
             std::to_string(k) + " reads " + hex(done.result[k]) + ", expected " + hex(*expect));
        break;
      }
    };
    bridge_send(std::move(read));
  } else if (verb == "burst_write") {
    int64_t address = 0, count = 0, data = 0;
    if (!number_at(command, 1, address) || !number_at(command, 2, count) || count < 0 ||
        count > 256 || !number_at(command, 3, data) || !parse_options(words, 4, options))
      return bad_line(command, "burst_write ADDRESS COUNT VALUE [status S]");
    std::vector<uint32_t> values(count == 0 ? 256 : static_cast<size_t>(count),
                                 static_cast<uint32_t>(data));
    BridgeCommand write = burst_write(static_cast<uint16_t>(address), values);
    if (options.count("status") && options["status"] == "any") write.expect_status = -1;
    else if (option_number(options, "status", value)) write.expect_status = static_cast<int>(value);
    bridge_send(std::move(write));
  } else if (verb == "check_port_table") {
    for (int block = 0; block < 2; block++) {
      BridgeCommand read = burst_read(static_cast<uint16_t>(REG_PORT_TABLE + 256 * block), 0);
      read.words = 256;
      read.done = [block](const BridgeCommand& done) {
        int wrong = 0;
        for (size_t i = 0; i < done.result.size(); i++) {
          int instrument = 256 * block + static_cast<int>(i);
          int known = harness.port_table[instrument];
          uint32_t expected = static_cast<uint32_t>(known >= 0 ? known : instrument & 1);
          if (done.result[i] == expected) continue;
          if (wrong++ < 4)
            fail("PORT_TABLE of instrument " + std::to_string(instrument) + " reads " +
                 hex(done.result[i]) + ", expected " + hex(expected));
        }
      };
      bridge_send(std::move(read));
    }
  } else if (verb == "check_feed_registers") {
    int port = 0;
    if (!venue_at(command, 1, port)) return false;
    BridgeCommand read = burst_read(static_cast<uint16_t>(REG_FEED_BASE + 0x100 * port), 6);
    read.done = [port](const BridgeCommand& done) {
      if (done.result.size() != 6) return;
      const cda::FeedAddress& address = harness.feed_addresses[port];
      const cda::FeedPort& model = harness.ports[port];
      uint32_t status = (harness.transmitters[port].link_up ? 1u : 0u) |
                        (model.synchronized() ? 2u : 0u);
      const uint32_t expected[6] = {static_cast<uint32_t>(address.destination_mac >> 32) & 0xffff,
                                    static_cast<uint32_t>(address.destination_mac),
                                    address.destination_ip, address.destination_port,
                                    status, model.expected_seq()};
      static const char* names[6] = {"FEED_MAC_HI", "FEED_MAC_LO", "FEED_IP", "FEED_UDP_PORT",
                                     "FEED_STATUS", "FEED_EXPECTED_SEQ"};
      for (int i = 0; i < 6; i++) {
        if (done.result[i] != expected[i])
          fail("feed port " + std::to_string(port) + " " + names[i] + " reads " +
               hex(done.result[i]) + ", expected " + hex(expected[i]));
      }
    };
    bridge_send(std::move(read));
  } else if (verb == "check_publish_registers") {
    for (int port = 0; port < cda::NUM_PUBLISH; port++) {
      BridgeCommand read = burst_read(static_cast<uint16_t>(REG_PUBLISH_BASE + 0x100 * port), 8);
      read.done = [port](const BridgeCommand& done) {
        if (done.result.size() != 8) return;
        bool configured = harness.addresses_from[port] != INT64_MAX;
        const cda::PublishAddress& address = harness.publish_addresses[port];
        uint32_t expected[8] = {0, 0, 0, 0, 0, 0, 0, static_cast<uint32_t>(top.publish[port].frames)};
        if (configured) {
          expected[0] = static_cast<uint32_t>(address.destination_mac >> 32) & 0xffff;
          expected[1] = static_cast<uint32_t>(address.destination_mac);
          expected[2] = static_cast<uint32_t>(address.source_mac >> 32) & 0xffff;
          expected[3] = static_cast<uint32_t>(address.source_mac);
          expected[4] = address.source_ip;
          expected[5] = address.destination_ip;
          expected[6] = static_cast<uint32_t>(address.source_port) << 16 | address.destination_port;
        }
        static const char* names[8] = {"PUB_DST_MAC_HI", "PUB_DST_MAC_LO", "PUB_SRC_MAC_HI",
                                       "PUB_SRC_MAC_LO", "PUB_SRC_IP", "PUB_DST_IP",
                                       "PUB_UDP_PORTS", "PUB_FRAME_SEQ"};
        for (int i = 0; i < 8; i++) {
          if (done.result[i] != expected[i])
            fail("publish port " + std::to_string(port) + " " + names[i] + " reads " +
                 hex(done.result[i]) + ", expected " + hex(expected[i]));
        }
      };
      bridge_send(std::move(read));
    }
  } else if (verb == "host_read_twice") {
    int64_t instrument = 0;
    int side = 0;
    if (!number_at(command, 1, instrument) || !parse_side(words[2], side) || side == 2)
      return bad_line(command, "host_read_twice INSTRUMENT bid|ask");
    top_wait = TopWait{};
    top_wait.deadline = now + 500 * PS_PER_US;
    top_wait.command  = static_cast<uint32_t>(instrument) | static_cast<uint32_t>(side) << 9;
    waiting = true;
  } else if (verb == "mdio_write" || verb == "mdio_read") {
    // mdio_write PHY REG DATA, mdio_read PHY REG [none]: one management frame
    // through MDIO_COMMAND, MDIO_STATUS polled until busy clears
    int64_t phy = 0, reg = 0, data = 0;
    bool read = verb == "mdio_read";
    if (!number_at(command, 1, phy) || phy < 0 || phy > 31 || !number_at(command, 2, reg) ||
        reg < 0 || reg > 31 || (!read && !number_at(command, 3, data)) ||
        (read && words.size() == 4 && words[3] != "none"))
      return bad_line(command, verb + " PHY REG " + (read ? "[none]" : "DATA"));
    top_wait = TopWait{};
    top_wait.deadline = now + 300 * PS_PER_US;
    top_wait.command  = (read ? 1u << 31 : 0u) | static_cast<uint32_t>(phy) << 24 |
                        static_cast<uint32_t>(reg) << 16 | (static_cast<uint32_t>(data) & 0xffff);
    top_wait.no_phy   = read && words.size() == 4;
    waiting = true;
  } else if (verb == "expect_phy_reset") {
    if (!number_at(command, 1, value)) return false;
    if (top.phy_in_reset != (value == 0))
      fail(std::string("phy_reset_n is ") + (top.phy_in_reset ? "low" : "high") + ", expected " +
           (value ? "high" : "low"));
  } else if (verb == "expect_mdio_frames") {
    int64_t cut = 0;
    if (!number_at(command, 1, value) || (words.size() == 3 && !number_at(command, 2, cut)))
      return bad_line(command, "expect_mdio_frames FRAMES [CUT]");
    if (top.mdio.frames != static_cast<uint64_t>(value) ||
        top.mdio.cut_frames != static_cast<uint64_t>(cut))
      fail("MDIO frames seen " + std::to_string(top.mdio.frames) + " whole and " +
           std::to_string(top.mdio.cut_frames) + " cut, expected " + std::to_string(value) +
           " and " + std::to_string(cut));
  } else if (verb == "expect_refresh_cut_case") {
    if (top.refresh_open_at_uncorrectable == 0)
      fail("no refresh was part sent when the uncorrectable word was found, so the case was not made");
    else
      note(std::to_string(top.refresh_open_at_uncorrectable) +
           " refreshes were part sent when the uncorrectable word was found");
  } else if (verb == "expect_uncorrectable") {
    if (!number_at(command, 1, value)) return false;
    if (top.uncorrectable_events != static_cast<uint64_t>(value))
      fail("uncorrectable words found: " + std::to_string(top.uncorrectable_events) +
           ", expected " + std::to_string(value));
  } else if (verb == "check_held_requests") {
    size_t written = 0;
    for (const auto& held : top.held_requests) written += held.written ? 1 : 0;
    note(std::to_string(top.held_requests.size()) + " requests taken in the first microsecond "
         "after the SRAM reset, " + std::to_string(written) + " written to the SRAM");
    if (top.held_requests.empty()) fail("no request was taken just after the SRAM reset");
    if (written != top.held_requests.size())
      fail("requests taken just after the SRAM reset never reached the SRAM");
  } else if (verb == "feed_counters_exact") {
    // The port's line was idle across its reset, so the model follows every
    // byte and the counters are compared although the port was reset
    int port = 0;
    if (!venue_at(command, 1, port)) return false;
    BridgeCommand read = burst_read(static_cast<uint16_t>(REG_FEED_BASE + 0x100 * port + REG_FEED_COUNTERS), 11);
    read.done = [port](const BridgeCommand& done) {
      if (done.result.size() != 11) return;
      const cda::FeedCounters& model = harness.ports[port].counters();
      const uint32_t expected[11] = {model.rx_frames, model.rx_error, model.rx_fcs,
                                     model.rx_filtered, model.rx_malformed, model.rx_records,
                                     model.rx_duplicate, model.rx_gap, model.rx_limit,
                                     model.rx_bad_record, model.rx_fifo_full};
      for (size_t i = 0; i < 11; i++) {
        if (done.result[i] != expected[i])
          fail("feed port " + std::to_string(port) + " counter " + std::to_string(i) +
               " reads " + std::to_string(done.result[i]) + ", model " + std::to_string(expected[i]));
      }
    };
    bridge_send(std::move(read));
  } else if (verb == "expect_led") {
    int64_t mask = 0;
    if (!number_at(command, 1, value) || !number_at(command, 2, mask))
      return bad_line(command, "expect_led VALUE MASK");
    if ((top.led & mask) != (value & mask))
      fail("led reads " + hex(static_cast<uint32_t>(top.led)) + ", expected " +
           hex(static_cast<uint32_t>(value)) + " under mask " + hex(static_cast<uint32_t>(mask)));
  } else if (verb == "read_fast") {
    // read_fast ADDRESS STATUS [within_us N]: answered within N us of the send
    int64_t address = 0, status = 0;
    double within = 2.0;
    if (!number_at(command, 1, address) || !number_at(command, 2, status) ||
        !parse_options(words, 3, options) ||
        (options.count("within_us") && !parse_double(options["within_us"], within)))
      return bad_line(command, "read_fast ADDRESS STATUS [within_us N]");
    top_wait = TopWait{};
    top_wait.deadline = now + 100 * PS_PER_US;
    top_wait.address  = static_cast<uint16_t>(address);
    top_wait.status   = static_cast<int>(status);
    top_wait.within   = within;
    waiting = true;
  } else if (verb == "expect_event") {
    // expect_event VENUE EVENT STATE: the event reached venue control at
    // least once while the venue was in STATE, so the case was made
    static const std::map<std::string, int> events = {
      {"state", 0}, {"enable_clear", 1}, {"enable_set", 2}, {"fault", 3}, {"begin", 4},
      {"end", 5}, {"gap", 6}, {"limit", 7}, {"port_fault", 9}};
    int venue = 0;
    uint32_t state = 0;
    if (words[2] == "begin_port_fault") {
      if (!venue_at(command, 1, venue)) return false;
      if (!top.marker_with_port_fault[venue])
        fail("venue " + std::to_string(venue) + ": no marker met port_fault, so the case was not made");
      return true;
    }
    if (!venue_at(command, 1, venue) || !events.count(words[2]) || !parse_state(words[3], state))
      return bad_line(command, "expect_event VENUE EVENT STATE");
    if (top.venue_events[venue][events.at(words[2])][state] == 0)
      fail("venue " + std::to_string(venue) + ": no " + words[2] + " in state " + words[3] +
           ", so the case was not made");
  } else if (verb == "fault_mask") {
    // One VENUE_FAULT write for several venues
    if (!number_at(command, 1, value) || value <= 0 || value >= (1 << cda::NUM_VENUES))
      return bad_line(command, "fault_mask MASK");
    uint32_t mask = static_cast<uint32_t>(value);
    BridgeCommand write = register_write(REG_VENUE_FAULT, mask);
    write.done = [mask](const BridgeCommand&) {
      for (int venue = 0; venue < cda::NUM_VENUES; venue++)
        if (mask >> venue & 1) venue_fault_now(venue);
    };
    bridge_send(std::move(write));
  } else if (verb == "expect_faults_together") {
    // Every venue of MASK met a host fault in one clk_eng cycle
    if (!number_at(command, 1, value) || value <= 0)
      return bad_line(command, "expect_faults_together MASK");
    int mask = static_cast<int>(value);
    uint64_t cycles = 0;
    for (const auto& [venues, count] : top.fault_masks)
      if ((venues & mask) == mask) cycles += count;
    if (cycles == 0) {
      std::string seen;
      for (const auto& [venues, count] : top.fault_masks) seen += " " + hex(static_cast<uint32_t>(venues));
      fail("no clk_eng cycle had host faults of every venue in " + hex(static_cast<uint32_t>(mask)) +
           ", cycles with faults of" + (seen.empty() ? " none" : seen));
    } else {
      note("host faults of " + hex(static_cast<uint32_t>(mask)) + " met venue control in one cycle " +
           std::to_string(cycles) + " times");
    }
  } else if (verb == "filler") {
    // Records far from every book, for a venue whose records are dropped
    int venue = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, value) || value < 1)
      return bad_line(command, "filler VENUE COUNT");
    for (int i = 0; i < value; i++) {
      cda::FeedRecord record;
      record.kind       = cda::WIRE_LEVEL;
      record.side       = 0;
      record.instrument = 500;
      record.raw_price  = level_price(500, 0, 40 + i % 8);
      record.new_qty    = 1;
      harness.handlers[venue].pending.push_back(record);
    }
  } else if (verb == "wait_line") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    top_wait = TopWait{};
    top_wait.deadline = now + 200 * PS_PER_US;
    top_wait.status   = venue;
    waiting = true;
  } else if (verb == "expect_corner") {
    static const char* names[TopChecks::CORNERS] = {
      "fifo_reset_with_records", "abort_in_group", "purge_last_late",
      "request_at_host_reset", "toggle_set_at_host_reset"};
    int kind = -1;
    for (int i = 0; i < TopChecks::CORNERS; i++)
      if (words[1] == names[i]) kind = i;
    if (kind < 0) return bad_line(command, "expect_corner NAME");
    note(words[1] + " seen " + std::to_string(top.corners[kind]) + " times");
    if (top.corners[kind] == 0) fail("corner " + words[1] + " never seen, so the case was not made");
  } else if (verb == "read_either") {
    int64_t address = 0, first = 0, second = 0;
    if (!number_at(command, 1, address) || !number_at(command, 2, first) ||
        !number_at(command, 3, second))
      return bad_line(command, "read_either ADDRESS VALUE VALUE");
    BridgeCommand read = register_read(static_cast<uint16_t>(address));
    std::string text = hex(static_cast<uint32_t>(address));
    read.done = [text, first, second](const BridgeCommand& done) {
      if (done.status != 0 || done.result.empty()) {
        fail("read " + text + " answered status " + std::to_string(done.status));
        return;
      }
      uint32_t got = done.result[0];
      if (got != static_cast<uint32_t>(first) && got != static_cast<uint32_t>(second))
        fail("read " + text + " gives " + hex(got) + ", expected " +
             hex(static_cast<uint32_t>(first)) + " or " + hex(static_cast<uint32_t>(second)));
    };
    bridge_send(std::move(read));
  } else if (verb == "expect_clears") {
    if (!number_at(command, 1, value)) return false;
    if (top.engine.clear_ops != static_cast<uint64_t>(value))
      fail("CLEAR ops since the engine reset: " + std::to_string(top.engine.clear_ops) +
           ", expected " + std::to_string(value));
  } else if (verb == "check_crossings") {
    note("crossing checks: " + std::to_string(top.crossing_errors) + " transfers into a reset");
  } else if (verb == "return_peak") {
    note("SRAM return FIFO peak fill " + std::to_string(top.return_peak) + " of 512");
  }
  return true;
}

// host_reset, board_reset and pll_unlock: wait for a quiet bridge, hold the
// reset, then wait for its release. A host reset also offers a command byte
// in the first clk_host cycle after the release.
static bool top_wait_done(const Command& command, int64_t now) {
  const std::string& verb = command.words[0];
  if (now > top_wait.deadline) {
    bad_line(command, verb + " did not finish");
    return true;
  }
  // mdio_read and mdio_write: command, then status polls every 2 us
  if (verb == "mdio_read" || verb == "mdio_write") {
    if (top_wait.stage == 0 && bridge_idle() && !poll_sent) {
      uint64_t writes = top.mdio.write_count;
      BridgeCommand write = register_write(REG_MDIO_COMMAND, top_wait.command);
      write.done = [](const BridgeCommand&) {
        top_wait.stage = 2;
        top_wait.next_poll = now_ps() + 30 * PS_PER_US;
      };
      bridge_send(std::move(write));
      top_wait.result = static_cast<uint32_t>(writes);
      top_wait.stage = 1;
    } else if (top_wait.stage == 2 && now >= top_wait.next_poll && bridge_idle()) {
      BridgeCommand status = register_read(REG_MDIO_STATUS);
      status.done = [](const BridgeCommand& done) {
        uint32_t value = done.result.empty() ? 1 : done.result[0];
        if (value & 1) {
          top_wait.stage = 2;
          top_wait.next_poll = now_ps() + 2 * PS_PER_US;
          return;
        }
        top_wait.stage = 4;
        bool read = top_wait.command >> 31;
        int phy = static_cast<int>(top_wait.command >> 24 & 31);
        int reg = static_cast<int>(top_wait.command >> 16 & 31);
        uint32_t error = value >> 1 & 1;
        uint32_t data = value >> 16;
        std::string what = std::string(read ? "read" : "write") + " of PHY " +
                           std::to_string(phy) + " register " + std::to_string(reg);
        if (read && top_wait.no_phy) {
          if (!error || data != 0xffff)
            fail("MDIO " + what + ": status " + hex(value) + ", expected turnaround error and 0xffff");
        } else if (read) {
          auto found = top.mdio.phys.find(phy);
          uint32_t expected = found == top.mdio.phys.end() ? 0xffff : found->second[reg];
          if (error || data != expected)
            fail("MDIO " + what + ": status " + hex(value) + ", PHY holds " + hex(expected));
        } else {
          if (value != 0) fail("MDIO " + what + ": status " + hex(value) + ", expected 0");
          uint64_t sent = top_wait.command & 0x1f1fffff;
          if (top.mdio.write_count != top_wait.result + 1u || top.mdio.last_write != sent)
            fail("MDIO " + what + ": the PHY saw " + hex(static_cast<uint32_t>(top.mdio.last_write)));
        }
      };
      bridge_send(std::move(status));
      top_wait.stage = 3;
    }
    if (top_wait.stage != 4) return false;

    // MDIO_COMMAND reads back the last accepted command
    BridgeCommand echo = register_read(REG_MDIO_COMMAND);
    echo.expect_value = top_wait.command;
    bridge_send(std::move(echo));
    return true;
  }

  // host_read_twice: two HOST_READ writes back to back, then HOST_READ_STATUS
  // until idle. The second write is refused with STATE only if it lands
  // while the first READ is busy, and a READ can finish first, so the pair
  // is sent again until a refusal is seen.
  if (verb == "host_read_twice") {
    if (top_wait.stage == 0 && top_wait.attempts == HOST_READ_ATTEMPTS) {
      fail("HOST_READ never found busy in " + std::to_string(HOST_READ_ATTEMPTS) +
           " back-to-back pairs, so the STATE case was not made");
      return true;
    }
    if (top_wait.stage == 0 && bridge_idle() && !poll_sent) {
      bridge_send(register_write(REG_HOST_READ, top_wait.command));
      BridgeCommand second = register_write(REG_HOST_READ, top_wait.command);
      second.expect_status = -1;
      second.done = [](const BridgeCommand& done) {
        top_wait.status = done.status;
        if (done.status != STATUS_OK && done.status != STATUS_STATE)
          fail("second HOST_READ write: status " + std::to_string(done.status) +
               ", expected STATE while busy or OK after the first READ");
        top_wait.stage = 2;
      };
      bridge_send(std::move(second));
      top_wait.attempts++;
      top_wait.stage = 1;
    } else if (top_wait.stage == 2 && bridge_idle()) {
      BridgeCommand status = register_read(REG_HOST_READ_STATUS);
      status.done = [](const BridgeCommand& done) {
        bool busy = done.result.empty() || (done.result[0] & 1);
        if (busy) top_wait.stage = 2;
        else if (top_wait.status == STATUS_STATE) top_wait.stage = 4;
        else top_wait.stage = 0;
      };
      bridge_send(std::move(status));
      top_wait.stage = 3;
    }
    if (top_wait.stage == 4)
      note("second HOST_READ write refused with STATE in attempt " +
           std::to_string(top_wait.attempts));
    return top_wait.stage == 4;
  }

  // wait_line: the venue's transmitter has sent everything queued
  if (verb == "wait_line") {
    const FeedTransmitter& transmitter = harness.transmitters[top_wait.status];
    return !transmitter.current && transmitter.queue.empty();
  }

  // read_fast: one read sent on a quiet bridge and timed to its answer
  if (verb == "read_fast") {
    if (top_wait.stage == 0 && bridge_idle() && !poll_sent) {
      BridgeCommand read = register_read(top_wait.address);
      read.expect_status = top_wait.status;
      int64_t sent = now;
      read.done = [sent](const BridgeCommand&) {
        top_wait.stage = 2;
        double taken = static_cast<double>(now_ps() - sent) / PS_PER_US;
        if (taken > top_wait.within)
          fail("read of " + hex(top_wait.address) + " answered after " +
               std::to_string(taken) + " us");
      };
      bridge_send(std::move(read));
      top_wait.stage = 1;
    }
    return top_wait.stage == 2;
  }
  int domain = verb == "host_reset" ? DOMAIN_HOST : verb == "board_reset" ? DOMAIN_BOARD : -1;
  if (top_wait.stage == 0) {
    if (!bridge_idle() || poll_sent) return false;
    int64_t until = now + top_wait.hold_ps;
    if (top_wait.send_address >= 0) {
      top.reset_on_send = top_wait.send_address;
      top.reset_hold_ps = top_wait.hold_ps;
      bridge_send(register_write(static_cast<uint16_t>(top_wait.send_address), top_wait.send_value));
      top_wait.stage = 1;
      return false;
    }
    if (verb == "host_reset") top.host_until = until;
    else if (verb == "board_reset") top.board_until = until;
    else top.pll_until = until;
    top_wait.stage = 1;
    return false;
  }
  if (top_wait.stage == 1) {
    if (domain >= 0 && !top.domains[domain].in_reset) return false;

    // A board reset or a loss of lock returns once it is seen, so that the
    // scenario can read registers while it lasts
    if (verb == "pll_unlock") return top.domains[DOMAIN_ENG].in_reset;
    if (verb == "board_reset") return true;
    // The host's random stalls are held off until that command is answered,
    // because a stall in the first cycle would leave the case unmade
    if (verb == "host_reset") {
      harness.bridge.response.clear();
      BridgeCommand identify = register_read(REG_ID);
      identify.expect_value = ID_VALUE;
      identify.text = "first command after the host reset";
      int stall = harness.bridge.stall_percent;
      harness.bridge.stall_percent = 0;
      identify.done = [stall](const BridgeCommand&) { harness.bridge.stall_percent = stall; };
      bridge_send(std::move(identify));
    }
    top_wait.stage = 2;
    return false;
  }
  int64_t until = verb == "host_reset" ? top.host_until
                : verb == "board_reset" ? top.board_until : top.pll_until;
  if (now < until) return false;
  if (domain < 0) domain = DOMAIN_ENG;
  const ReleaseRecord& record = top.domains[domain];
  if (record.in_reset || record.left < until) return false;

  // The release records cover 64 edges of the slowest watching clock
  return now >= record.left + 1200 * PS_PER_NS;
}

static bool top_blocking(const std::string& verb) {
  return verb == "host_reset" || verb == "board_reset" || verb == "pll_unlock" ||
         verb == "read_fast" || verb == "wait_line" || verb == "mdio_read" ||
         verb == "mdio_write" || verb == "host_read_twice";
}

// Returns false on a scenario error; sets waiting for blocking commands
static bool execute(const Command& command, int64_t now) {
  const auto& words = command.words;
  const std::string& verb = words[0];
  int64_t value = 0;

  std::string error;
  switch (long_execute(words, now, error)) {
    case LongVerb::Error:
      return bad_line(command, error);
    case LongVerb::Wait:
      wait_deadline = now + 100000 * PS_PER_US;
      waiting = true;
      return true;
    case LongVerb::Done:
      return true;
    case LongVerb::NotMine:
      break;
  }

  if (top_word_counts.count(verb)) return top_execute(command, now);

  if (verb == "seed") {
    if (!number_at(command, 1, value)) return false;
    harness.random.seed(static_cast<uint64_t>(value));
  } else if (verb == "time_limit_us") {
    if (!number_at(command, 1, value)) return false;
    harness.time_limit = value * PS_PER_US;
  } else if (verb == "clock") {
    if (!number_at(command, 1, value) || value < 0 || value >= NUM_CLOCKS)
      return bad_line(command, "clock number 0 to 7");
    Clock& clock = harness.clocks[value];
    double ppm = 0.0;
    if (words[2] == "stop") {
      clock.stopped = true;
      if (value < cda::NUM_VENUES) {
        venue_fault_now(static_cast<int>(value));
        harness.counters_uncertain[value] = true;
      }
    } else if (words[2] == "start") {
      clock.stopped = false;
      clock.restart = true;
    } else if (words[2] == "ppm" && words.size() == 4 && parse_double(words[3], ppm)) {
      clock.ppm = ppm;
      clock.ramp_rate = 0.0;
    } else if (words[2] == "ramp" && words.size() == 4 && parse_double(words[3], ppm)) {
      clock.ramp_target = ppm;
      clock.ramp_end    = now + 100 * PS_PER_US;
      clock.ramp_rate   = (ppm - clock.ppm) / static_cast<double>(100 * PS_PER_US);
    } else {
      return bad_line(command, "clock N stop|start|ppm X|ramp X");
    }
  } else if (verb == "bridge_stall") {
    if (!number_at(command, 1, value)) return false;
    harness.bridge.stall_percent = static_cast<int>(value);
  } else if (verb == "fairness") {
    harness.fairness_check = words[1] == "on";
  } else if (verb == "wait_us") {
    double micro = 0.0;
    if (!parse_double(words[1], micro)) return bad_line(command, "wait_us needs a number");
    wait_until = now + static_cast<int64_t>(micro * PS_PER_US);
    waiting = true;
  } else if (verb == "wait_ready") {
    start_poll(0, 0);
    poll_sram = false;
    wait_deadline = now + 4000 * PS_PER_US;
    waiting = true;
  } else if (verb == "configure") {
    Options options;
    if (!parse_options(words, 1, options)) return bad_line(command, "configure options");
    configure(options);
  } else if (verb == "cost") {
    int venue = 0, side = 0;
    int64_t instrument = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, instrument) ||
        !parse_side(words[3], side) || side == 2 || !number_at(command, 4, value))
      return bad_line(command, "cost VENUE INSTRUMENT bid|ask VALUE");
    write_cost(venue, static_cast<int>(instrument), side, static_cast<int32_t>(value));
  } else if (verb == "costs") {
    int venue = 0, first = 0, last = 0, side = 0;
    int64_t low = 0, high = 0;
    if (!venue_at(command, 1, venue) || !parse_range(words[2], first, last) ||
        !parse_side(words[3], side) || !number_at(command, 4, low) ||
        !number_at(command, 5, high) || low > high)
      return bad_line(command, "costs VENUE FIRST-LAST bid|ask|both LOW HIGH");
    std::uniform_int_distribution<int64_t> pick(low, high);
    for (int instrument = first; instrument <= last; instrument++) {
      for (int s = 0; s < 2; s++) {
        if (side != 2 && side != s) continue;
        write_cost(venue, instrument, s, static_cast<int32_t>(pick(harness.random)));
      }
    }
  } else if (verb == "enable") {
    if (!number_at(command, 1, value)) return false;
    bridge_send(register_write(REG_VENUE_ENABLE, static_cast<uint32_t>(value)));
  } else if (verb == "snapshot") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    Options options;
    if (!parse_options(words, 2, options)) return bad_line(command, "snapshot options");
    int first = 0, last = 63;
    int64_t depth = 8, per_frame = 32;
    double rate = 1.5;
    if (options.count("rate") && (!parse_double(options["rate"], rate) || rate <= 0.0))
      return bad_line(command, "rate");
    if (options.count("instruments") && !parse_range(options["instruments"], first, last))
      return bad_line(command, "instrument range");
    if (options.count("depth") && !parse_number(options["depth"], depth))
      return bad_line(command, "depth");
    if (options.count("per_frame") && !parse_number(options["per_frame"], per_frame))
      return bad_line(command, "per_frame");
    snapshot(venue, first, last, static_cast<int>(depth), static_cast<int>(per_frame), rate);
  } else if (verb == "stream") {
    Options options;
    if (!parse_options(words, 1, options)) return bad_line(command, "stream options");
    Stream stream;
    int64_t number = 0;
    double real = 0.0;
    for (const auto& [key, text] : options) {
      if (key == "venues" && parse_number(text, number)) stream.venue_mask = static_cast<uint32_t>(number);
      else if (key == "instruments" && parse_range(text, stream.first_instrument, stream.last_instrument)) {}
      else if (key == "sides" && parse_side(text, stream.side_mode)) {}
      else if (key == "rate" && parse_double(text, real) && real > 0) stream.rate_per_us = real;
      else if (key == "per_frame" && parse_number(text, number) && number > 0 && number <= 64) stream.per_frame = static_cast<int>(number);
      else if (key == "records" && parse_number(text, number)) stream.remaining = static_cast<uint64_t>(number);
      else if (key == "depth" && parse_number(text, number) && number > 0) stream.depth = static_cast<int>(number);
      else if (key == "depth_from" && parse_number(text, number) && number >= 0) stream.depth_from = static_cast<int>(number);
      else if (key == "delete" && parse_number(text, number)) stream.delete_percent = static_cast<int>(number);
      else if (key == "max_qty" && parse_number(text, number) && number > 0) stream.max_quantity = static_cast<uint32_t>(number);
      else if (key == "stagger" && (text == "on" || text == "off")) stream.stagger = text == "on";
      else return bad_line(command, "stream option " + key + " " + text);
    }
    if (stream.depth_from >= stream.depth) return bad_line(command, "depth_from must be below depth");
    stream.next_frame.assign(cda::NUM_VENUES, now);
    if (stream.stagger) {
      int selected = __builtin_popcount(stream.venue_mask & 0x3f);
      double period_us = static_cast<double>(stream.per_frame) / stream.rate_per_us;
      int order = 0;
      for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
        if (!(stream.venue_mask >> venue & 1)) continue;
        stream.next_frame[venue] += static_cast<int64_t>(period_us * PS_PER_US * order++ / selected);
      }
    }
    stream.left.assign(cda::NUM_VENUES, 0);
    for (int venue = 0; venue < cda::NUM_VENUES; venue++)
      if (stream.venue_mask >> venue & 1) stream.left[venue] = stream.remaining;
    harness.streams.push_back(stream);
  } else if (verb == "level") {
    int venue = 0, side = 0;
    int64_t instrument = 0, price = 0, quantity = 0, old_qty = 0;
    if (!venue_at(command, 1, venue) || !parse_side(words[2], side) || side == 2 ||
        !number_at(command, 3, instrument) || !number_at(command, 4, price) ||
        !number_at(command, 5, quantity))
      return bad_line(command, "level VENUE bid|ask INSTRUMENT PRICE NEW [old OLD]");
    std::optional<uint32_t> old;
    if (words.size() == 8) {
      if (words[6] != "old" || !number_at(command, 7, old_qty)) return bad_line(command, "old OLD");
      old = static_cast<uint32_t>(old_qty);
    } else if (words.size() != 6) {
      return bad_line(command, "level takes old OLD at the end");
    }
    harness.handlers[venue].pending.push_back(
        level_record(venue, side, static_cast<int>(instrument), static_cast<int32_t>(price),
                     static_cast<uint32_t>(quantity), old));
  } else if (verb == "send") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    send_records(venue, harness.handlers[venue].pending);
  } else if (verb == "gap") {
    int venue = 0;
    if (!venue_at(command, 1, venue) || !number_at(command, 2, value)) return false;
    harness.handlers[venue].next_seq += static_cast<uint32_t>(value);
  } else if (verb == "bad_fcs") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    harness.handlers[venue].next_faults.bad_fcs = true;
  } else if (verb == "line_error") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    harness.handlers[venue].next_line_error = true;
  } else if (verb == "link") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    harness.transmitters[venue].link_up = words[2] == "up";
    if (words[2] == "down") venue_fault_now(venue);
  } else if (verb == "fault") {
    int venue = 0;
    if (!venue_at(command, 1, venue)) return false;
    BridgeCommand write = register_write(REG_VENUE_FAULT, 1u << venue);
    write.done = [venue](const BridgeCommand&) { venue_fault_now(venue); };
    bridge_send(std::move(write));
  } else if (verb == "purge_watch") {
    int venue = 0;
    double limit = 0.0;
    if (!venue_at(command, 1, venue) || !parse_double(words[2], limit))
      return bad_line(command, "purge_watch VENUE LIMIT_US");
    Harness::PurgeWatch watch;
    watch.venue = venue;
    watch.fault_time = now;
    watch.limit_us = limit;
    harness.purges.push_back(watch);
  } else if (verb == "domain_reset") {
    if (!number_at(command, 1, value)) return false;
    BridgeCommand write = register_write(REG_DOMAIN_RESET, static_cast<uint32_t>(value));
    write.expect_status = -1;
    bridge_send(std::move(write));
  } else if (verb == "write") {
    int64_t address = 0, data = 0;
    if (!number_at(command, 1, address) || !number_at(command, 2, data)) return false;
    BridgeCommand write = register_write(static_cast<uint16_t>(address), static_cast<uint32_t>(data));
    Options options;
    if (!parse_options(words, 3, options)) return bad_line(command, "write options");
    for (const auto& [key, text] : options) {
      if (key == "status" && text == "any") write.expect_status = -1;
      else if (key == "status" && parse_number(text, value)) write.expect_status = static_cast<int>(value);
      else return bad_line(command, "write option " + key);
    }
    bridge_send(std::move(write));
  } else if (verb == "read") {
    int64_t address = 0;
    if (!number_at(command, 1, address)) return false;
    BridgeCommand read = register_read(static_cast<uint16_t>(address));
    Options options;
    if (!parse_options(words, 2, options)) return bad_line(command, "read options");
    for (const auto& [key, text] : options) {
      if (key == "expect" && parse_number(text, value)) read.expect_value = static_cast<uint32_t>(value);
      else if (key == "mask" && parse_number(text, value)) read.expect_mask = static_cast<uint32_t>(value);
      else if (key == "status" && text == "any") read.expect_status = -1;
      else if (key == "status" && parse_number(text, value)) read.expect_status = static_cast<int>(value);
      else return bad_line(command, "read option " + key);
    }
    bridge_send(std::move(read));
  } else if (verb == "wait_venue") {
    uint32_t state = 0;
    if (!number_at(command, 1, value) || !parse_state(words[2], state))
      return bad_line(command, "wait_venue MASK STATE [timeout_us N]");
    uint32_t mask = 0;
    for (int venue = 0; venue < cda::NUM_VENUES; venue++)
      if (value >> venue & 1) mask |= 7u << (3 * venue);
    uint32_t expected = 0;
    for (int venue = 0; venue < cda::NUM_VENUES; venue++)
      if (value >> venue & 1) expected |= state << (3 * venue);
    start_poll(mask, expected);
    int64_t timeout = 2000;
    if (words.size() == 5) {
      if (words[3] != "timeout_us" || !number_at(command, 4, timeout)) return false;
    }
    wait_deadline = now + timeout * PS_PER_US;
    waiting = true;
  } else if (verb == "wait_idle") {
    Options options;
    double quiet = 20.0;
    double timeout = 3000.0;
    if (!parse_options(words, 1, options)) return bad_line(command, "wait_idle options");
    for (const auto& [key, text] : options) {
      if (key == "quiet_us" && parse_double(text, quiet)) {}
      else if (key == "timeout_us" && parse_double(text, timeout)) {}
      else return bad_line(command, "wait_idle [quiet_us N] [timeout_us N]");
    }
    quiet_ps = static_cast<int64_t>(quiet * PS_PER_US);
    wait_deadline = now + static_cast<int64_t>(timeout * PS_PER_US);
    waiting = true;
  } else if (verb == "latency_limit_ns") {
    double limit = 0.0;
    if (!parse_double(words[1], limit)) return bad_line(command, "latency limit");
    harness.latency_limit_ns = limit;
  } else if (verb == "latency_p999_limit_ns") {
    double limit = 0.0;
    if (!parse_double(words[1], limit)) return bad_line(command, "latency limit");
    harness.latency_p999_limit_ns = limit;
  } else if (verb == "latency_reset") {
    latency_clear();
  } else if (verb == "check_feed_counters") {
    if (!number_at(command, 1, value)) return false;
    for (int port = 0; port < cda::NUM_VENUES; port++) {
      if (!(value >> port & 1)) continue;
      BridgeCommand read = burst_read(static_cast<uint16_t>(REG_FEED_BASE + 0x100 * port + REG_FEED_COUNTERS), 11);
      // A port reset or a stopped clock can cut a frame in a way the model
      // does not follow byte by byte, so those ports' counters are skipped.
      if (harness.counters_uncertain[port]) {
        note("feed port " + std::to_string(port) + " counters not compared after a cut frame");
        continue;
      }
      read.done = [port](const BridgeCommand& done) {
        const cda::FeedCounters& model = harness.ports[port].counters();
        const uint32_t expected[11] = {model.rx_frames, model.rx_error, model.rx_fcs,
                                       model.rx_filtered, model.rx_malformed, model.rx_records,
                                       model.rx_duplicate, model.rx_gap, model.rx_limit,
                                       model.rx_bad_record, model.rx_fifo_full};
        static const char* names[11] = {"rx_frames", "rx_error", "rx_fcs", "rx_filtered",
                                        "rx_malformed", "rx_records", "rx_duplicate", "rx_gap",
                                        "rx_limit", "rx_bad_record", "rx_fifo_full"};
        for (size_t i = 0; i < done.result.size() && i < 11; i++) {
          if (done.result[i] == expected[i]) continue;
          fail("feed port " + std::to_string(port) + " " + names[i] + " reads " +
               std::to_string(done.result[i]) + ", model " + std::to_string(expected[i]));
        }
      };
      bridge_send(std::move(read));
    }
  } else if (verb == "check_engine_counters") {
    BridgeCommand read = burst_read(REG_ENGINE_COUNTERS, 2);
    read.done = [](const BridgeCommand& done) {
      if (done.result.size() != 2) return;
      if (done.result[0] != harness.ladders.depth_drop_count())
        fail("engine_depth_drop reads " + std::to_string(done.result[0]) + ", model " +
             std::to_string(harness.ladders.depth_drop_count()));
      if (done.result[1] != harness.ladders.correct_stale_count())
        fail("engine_correct_stale reads " + std::to_string(done.result[1]) + ", model " +
             std::to_string(harness.ladders.correct_stale_count()));
    };
    bridge_send(std::move(read));
    BridgeCommand unsure = register_read(REG_ENGINE_UNSURE);
    unsure.done = [](const BridgeCommand& done) {
      if (done.result.empty()) return;
      if (done.result[0] != harness.ladders.correct_unsure_count())
        fail("engine_correct_unsure reads " + std::to_string(done.result[0]) + ", model " +
             std::to_string(harness.ladders.correct_unsure_count()));
    };
    bridge_send(std::move(unsure));
  } else if (verb == "check_sram_counters") {
    BridgeCommand read = burst_read(REG_SRAM_COUNTERS, 3);
    read.done = [](const BridgeCommand& done) {
      if (done.result.size() != 3) return;
      const cda::SramCounters& model = harness.sram_model.counters();
      const uint32_t expected[3] = {model.sram_mismatch, model.sram_corrected,
                                    model.sram_uncorrectable};
      static const char* names[3] = {"sram_mismatch", "sram_corrected", "sram_uncorrectable"};
      for (int i = 0; i < 3; i++) {
        if (done.result[i] != expected[i])
          fail(std::string(names[i]) + " reads " + std::to_string(done.result[i]) +
               ", model " + std::to_string(expected[i]));
      }
    };
    bridge_send(std::move(read));
  } else if (verb == "host_read") {
    int64_t instrument = 0;
    int side = 0;
    if (!number_at(command, 1, instrument) || !parse_side(words[2], side) || side == 2)
      return bad_line(command, "host_read INSTRUMENT bid|ask");
    host_read = HostRead{};
    host_read.instrument = static_cast<int>(instrument);
    host_read.side = side;
    bridge_send(register_write(REG_HOST_READ, static_cast<uint32_t>(instrument) |
                                           static_cast<uint32_t>(side) << 9));
    wait_deadline = now + 200 * PS_PER_US;
    waiting = true;
  } else if (verb == "high_water") {
    if (!number_at(command, 1, value)) return false;
    bridge_send(register_write(REG_HIGH_WATER, static_cast<uint32_t>(value)));
  }
  return true;
}

// Register polls for wait_ready and wait_venue. wait_ready waits for every
// domain out of reset with the PLL locked, then for the SRAM controller idle,
// because it clears the SRAM after its reset and takes no request until then.
static bool poll_done(const Command& command, int64_t now) {
  bool ready = command.words[0] == "wait_ready";
  if (poll_matched) {
    if (!ready || poll_sram) return true;
    poll_sram    = true;
    poll_matched = false;
  }
  if (now > wait_deadline) {
    bad_line(command, "condition not reached in time, last read " + poll_last);
    venue_summary();
    return true;
  }
  if (poll_sent) return false;

  uint16_t address = !ready ? REG_VENUE_STATE : poll_sram ? REG_SRAM_STATUS : REG_RESET_STATUS;
  BridgeCommand read = register_read(address);
  read.expect_status = -1;
  read.done = [ready](const BridgeCommand& done) {
    poll_sent = false;
    if (done.status != 0 || done.result.empty()) {
      poll_last = "status " + std::to_string(done.status);
      return;
    }
    uint32_t value = done.result[0];
    poll_last = hex(value);
    if (!ready) poll_matched = (value & poll_mask) == poll_state;
    else if (poll_sram) poll_matched = (value & 1) != 0;
    else poll_matched = (value & 0x3ff) == RESET_STATUS_LOCK;
  };
  if (bridge_idle()) {
    bridge_send(std::move(read));
    poll_sent = true;
  }
  return false;
}

// HOST_READ_STATUS until idle, then the ten levels against the model
static bool host_read_done(const Command& command, int64_t now) {
  if (host_read.stage == 2) return true;
  if (now > wait_deadline) {
    bad_line(command, "host READ did not finish");
    return true;
  }
  if (host_read.sent || !bridge_idle()) return false;

  host_read.sent = true;
  if (host_read.stage == 0) {
    BridgeCommand status = register_read(REG_HOST_READ_STATUS);
    status.done = [](const BridgeCommand& done) {
      host_read.sent = false;
      if (done.status != 0 || done.result.empty() || (done.result[0] & 1)) return;
      host_read.seq16 = static_cast<uint16_t>(done.result[0] >> 16);
      host_read.stage = 1;
    };
    bridge_send(std::move(status));
    return false;
  }

  BridgeCommand levels = burst_read(REG_HOST_READ_LEVELS, 3 * cda::TOP_LEVELS);
  levels.done = [](const BridgeCommand& done) {
    host_read.sent = false;
    host_read.stage = 2;
    if (done.result.size() != 3 * cda::TOP_LEVELS) return;
    uint64_t tag = tag_of(host_read.seq16);
    cda::TopTen model = harness.ladders.top_ten_at(host_read.instrument, host_read.side, tag);
    for (int rank = 0; rank < cda::TOP_LEVELS; rank++) {
      uint32_t price = done.result[3 * rank];
      uint32_t quantity = done.result[3 * rank + 1];
      uint32_t map = done.result[3 * rank + 2];
      const cda::Level& level = model[rank];
      bool valid = price >> 31 & 1;
      bool same = valid == level.valid &&
                  (!valid || ((price & cda::PRICE_MAX) == level.price &&
                              static_cast<int32_t>(quantity) == level.quantity &&
                              (map & 0x3f) == level.map));
      if (same) continue;
      fail("host READ of instrument " + std::to_string(host_read.instrument) + " side " +
           std::to_string(host_read.side) + " rank " + std::to_string(rank) + " reads " +
           hex(price) + " " + std::to_string(static_cast<int32_t>(quantity)) + " " + hex(map) +
           ", model " + (level.valid ? std::to_string(level.price) + " " +
                                           std::to_string(level.quantity) + " " + hex(level.map)
                                     : std::string("empty")));
    }
  };
  bridge_send(std::move(levels));
  return false;
}

static bool wait_done(const Command& command, int64_t now) {
  const std::string& verb = command.words[0];
  if (top_blocking(verb)) return top_wait_done(command, now);
  if (long_word_range(verb)) {
    std::string error;
    bool done = long_wait_done(command.words, now, error);
    if (!error.empty()) {
      bad_line(command, error);
      return true;
    }
    if (!done && now > wait_deadline) {
      bad_line(command, "condition not reached in time");
      return true;
    }
    return done;
  }
  if (verb == "host_read") return host_read_done(command, now);
  if (verb == "wait_us") return now >= wait_until;
  if (verb == "wait_ready" || verb == "wait_venue") return poll_done(command, now);
  if (verb == "wait_idle") {
    if (now > wait_deadline) {
      bad_line(command, "traffic did not drain in time");
      return true;
    }
    return feeds_idle() && traffic_idle() && bridge_idle() && publish_idle(quiet_ps);
  }
  return true;
}

// Called every oscillator edge; false ends the run
bool scenario_step(int64_t now) {
  static bool checked = false;
  stream_frames(now);
  traffic_step(now);

  while (true) {
    if (waiting) {
      if (!wait_done(commands[next_command - 1], now)) return true;
      waiting = false;
    }
    if (next_command == commands.size()) break;
    const Command& command = commands[next_command++];
    if (!execute(command, now)) return false;
    if (waiting) return true;
  }

  // Drain before the final checks
  static bool draining = false;
  if (!draining) {
    draining = true;
    quiet_ps = 20 * PS_PER_US;
    wait_deadline = now + 3000 * PS_PER_US;
  }
  if (now <= wait_deadline &&
      !(feeds_idle() && traffic_idle() && bridge_idle() && publish_idle(quiet_ps)))
    return true;
  if (now > wait_deadline) fail("traffic did not drain before the final checks");
  if (!checked) {
    checked = true;
    final_checks();
  }
  return false;
}

std::string scenario_summary() { return scenario_name; }

}  // namespace tb
