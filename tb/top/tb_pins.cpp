// ============================================================================
// tb_pins.cpp
// Clocks and pin models behind the DPI calls
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <sstream>

#include "svdpi.h"
#include "tb_harness.hpp"
#include "tb_top_checks.hpp"

namespace tb {

// ============================================================================
// Clocks
// ============================================================================

// The ideal edge is kept in double precision and rounded per edge, so the
// average period holds the drift exactly while each edge is whole picoseconds.
int Clock::half_period(int64_t now) {
  if (stopped) return 0;
  if (restart) {
    ideal_edge   = static_cast<double>(now);
    emitted_edge = now;
    restart      = false;
  }

  if (ramp_rate != 0.0) {
    if (now >= ramp_end) {
      ppm       = ramp_target;
      ramp_rate = 0.0;
    } else {
      ppm = ramp_target - ramp_rate * static_cast<double>(ramp_end - now);
    }
  }

  ideal_edge += nominal_half_ps * (1.0 + ppm * 1e-6);
  int64_t next = std::llround(ideal_edge);
  int half = static_cast<int>(next - emitted_edge);
  emitted_edge = next;
  return half < 1 ? 1 : half;
}

// ============================================================================
// Feed transmitters
// ============================================================================

void feed_queue_frame(int port, const cda::FeedFrame& frame,
                      const cda::FeedFaults& faults, bool line_error, int64_t not_before) {
  SentFrame sent;
  sent.not_before = not_before;
  sent.frame = cda::encode_feed_frame(frame, harness.feed_addresses[port], faults);
  sent.bytes = cda::add_preamble(sent.frame);
  sent.line_error = line_error;
  harness.transmitters[port].queue.push_back(std::move(sent));
  harness.frames_sent++;
  harness.records_sent += frame.records.size();
}

bool feeds_idle() {
  for (auto& transmitter : harness.transmitters) {
    if (!transmitter.queue.empty() || transmitter.current) return false;
  }
  for (auto& stream : harness.streams) {
    for (auto left : stream.left) {
      if (left) return false;
    }
  }
  return true;
}

// ============================================================================
// Publish receivers
// ============================================================================

bool publish_idle(int64_t quiet_ps) {
  int64_t now = now_ps();
  for (auto& receiver : harness.receivers) {
    if (receiver.in_frame) return false;
    if (now - receiver.last_activity < quiet_ps) return false;
  }
  return now - harness.last_op_time >= quiet_ps;
}

static void publish_frame_end(int port, PublishReceiver& receiver) {
  const cda::Bytes& bytes = receiver.bytes;

  // A frame in flight when clk_eng enters reset ends with a bad FCS, unless
  // it was finished before the framer saw the reset. Its deltas left the
  // trace at the reset either way, and the refresh after it replaces them.
  int64_t enter = harness.engine_reset_enter;
  bool engine_cut = enter != INT64_MIN && now_ps() >= enter &&
                    receiver.frame_start <= enter + 100 * PS_PER_NS;
  bool excused = receiver.excuse_frame || receiver.in_reset || engine_cut;
  receiver.excuse_frame = false;

  // Preamble and SFD
  size_t preamble = 0;
  while (preamble < bytes.size() && bytes[preamble] == 0x55) preamble++;
  if (preamble != 7 || bytes.size() < 8 || bytes[7] != 0xd5 || receiver.line_error) {
    top_publish_frame(port, receiver.frame_start, false, 0);
    if (engine_cut) {
      harness.decoders[port].skip();
      harness.plain_decoders[port].skip();
    }
    if (!excused) {
      std::ostringstream text;
      text << "publish " << port << ": bad preamble, SFD or TX_ER in frame at "
           << time_text(receiver.frame_start);
      fail(text.str());
    }
    return;
  }

  // Frames that began before the addresses were written are decoded without
  // them. Both decoders see every frame, so frame_seq stays followed.
  cda::Bytes frame(bytes.begin() + 8, bytes.end());
  cda::PublishFrame decoded;
  cda::PublishFrame plain;
  bool checked = receiver.frame_start >= harness.addresses_from[port];
  cda::PublishDecoder& decoder = checked ? harness.decoders[port] : harness.plain_decoders[port];
  size_t errors_before = decoder.errors().size();
  uint32_t seq_before = harness.decoders[port].next_seq();
  uint32_t plain_seq_before = harness.plain_decoders[port].next_seq();
  bool good = harness.decoders[port].decode(frame, decoded);
  bool plain_good = harness.plain_decoders[port].decode(frame, plain);
  if (!checked) {
    good = plain_good;
    decoded = plain;
  }

  // The framer counts a cut frame in frame_seq, so the decoders skip its
  // number when its header was never read
  if (!good && engine_cut) {
    if (harness.decoders[port].next_seq() == seq_before) harness.decoders[port].skip();
    if (harness.plain_decoders[port].next_seq() == plain_seq_before) harness.plain_decoders[port].skip();
  }
  if (!good) {
    top_publish_frame(port, receiver.frame_start, false, 0);

    // An excused frame that got as far as its frame_seq used that number
    const size_t seq_offset = 46;
    if (excused && frame.size() >= seq_offset + 4) {
      uint32_t seq = static_cast<uint32_t>(frame[seq_offset]) << 24 |
                     static_cast<uint32_t>(frame[seq_offset + 1]) << 16 |
                     static_cast<uint32_t>(frame[seq_offset + 2]) << 8 | frame[seq_offset + 3];
      if (seq == harness.decoders[port].next_seq()) {
        harness.decoders[port].skip(seq);
        harness.plain_decoders[port].skip(seq);
      }
    }
    if (!excused) {
      std::ostringstream text;
      text << "publish " << port << ": malformed frame at "
           << time_text(receiver.frame_start);
      for (size_t i = errors_before; i < decoder.errors().size() && i < errors_before + 3; i++)
        text << ": " << decoder.errors()[i];
      fail(text.str());
    }
    return;
  }

  top_publish_frame(port, receiver.frame_start, true, decoded.deltas.size());
  if (engine_cut) {
    note("publish " + std::to_string(port) + ": frame at " + time_text(receiver.frame_start) +
         " finished before the engine reset reached it");
    return;
  }

  receiver.frames++;
  publish_frame(port, receiver.frame_start, decoded);
}

// ============================================================================
// Bridge host
// ============================================================================

void bridge_send(BridgeCommand command) {
  for (auto byte : command.bytes) harness.bridge.out.push_back(byte);
  harness.bridge.waiting.push_back(std::move(command));
}

bool bridge_idle() {
  return harness.bridge.out.empty() && harness.bridge.waiting.empty();
}

static void bridge_response_done() {
  BridgeHost& bridge = harness.bridge;
  BridgeCommand command = std::move(bridge.waiting.front());
  bridge.waiting.pop_front();

  const auto& bytes = bridge.response;
  command.status = bytes.size() > 1 ? bytes[1] : -1;
  for (int word = 0; word < command.words; word++) {
    uint32_t value = 0;
    for (int i = 0; i < 4; i++) value = value << 8 | bytes[2 + 4 * word + i];
    command.result.push_back(value);
  }

  std::ostringstream text;
  text << command.text << ": ";
  if (bytes[0] != command.response_code) {
    text << "response code 0x" << std::hex << int(bytes[0]) << ", expected 0x"
         << int(command.response_code);
    fail(text.str());
  } else if (command.expect_status >= 0 && command.status != command.expect_status) {
    text << "status " << command.status << ", expected " << command.expect_status;
    fail(text.str());
  } else if (command.expect_value && !command.result.empty() &&
             (command.result[0] & command.expect_mask) !=
                 (*command.expect_value & command.expect_mask)) {
    text << std::hex << "read 0x" << command.result[0] << ", expected 0x"
         << *command.expect_value << " under mask 0x" << command.expect_mask;
    fail(text.str());
  }

  if (command.done) command.done(command);
  bridge.response.clear();
}

static void bridge_take(uint8_t byte) {
  BridgeHost& bridge = harness.bridge;
  if (bridge.waiting.empty()) {
    std::ostringstream text;
    text << "bridge: unexpected byte 0x" << std::hex << int(byte);
    fail(text.str());
    return;
  }
  bridge.response.push_back(byte);
  const BridgeCommand& command = bridge.waiting.front();
  size_t length = command.response_code == 0xff ? 1 : 2 + 4 * command.words;
  if (bridge.response.size() == length) bridge_response_done();
}

}  // namespace tb

using namespace tb;

// ============================================================================
// DPI entry points
// ============================================================================

extern "C" {

int tb_half_period(int clock_id, long long now) {
  return harness.clocks.at(clock_id).half_period(now);
}

int tb_poll(long long now) {
  if (!harness.finished) {
    if (now >= harness.time_limit) {
      std::ostringstream text;
      text << "simulated time limit of " << time_text(harness.time_limit) << " reached";
      fail(text.str());
      venue_summary();
      harness.finished = true;
    } else if (!scenario_step(now)) {
      harness.finished = true;
    }
  }
  int reset_n = now >= harness.reset_until ? 1 : 0;
  return (reset_n << 1) | (harness.finished ? 1 : 0);
}

// RGMII in-band status between frames: link, 1000 Mb/s, full duplex
int tb_feed_cycle(int port, long long now) {
  FeedTransmitter& transmitter = harness.transmitters.at(port);
  bool link_up = transmitter.link_up && !top.phy_in_reset;
  int status = (link_up ? 1 : 0) | (2 << 1) | (1 << 3);
  int idle_byte = status | status << 4;

  if (!transmitter.current) {
    if (transmitter.idle < transmitter.gap || transmitter.queue.empty() ||
        !link_up || now < transmitter.queue.front().not_before) {
      transmitter.idle++;
      return idle_byte;
    }
    transmitter.current = std::move(transmitter.queue.front());
    transmitter.queue.pop_front();
    transmitter.position    = 0;
    transmitter.frame_start = now;
  }

  SentFrame& frame = *transmitter.current;
  int byte = frame.bytes[transmitter.position];
  bool error = frame.line_error && transmitter.position == frame.bytes.size() / 2;
  transmitter.position++;
  if (transmitter.position == frame.bytes.size()) {
    feed_frame_done(port, frame, now);
    transmitter.current.reset();
    transmitter.idle = 0;
    transmitter.gap = std::uniform_int_distribution<int>(12, 20)(harness.random);
  }
  return byte | 1 << 8 | (error ? 1 << 9 : 0);
}

long long tb_sram_read(int address) {
  harness.sram_reads++;
  uint64_t word = harness.sram_memory.at(address & 0xfffff);
  top_sram_read(static_cast<uint32_t>(address & 0xfffff), word);
  return static_cast<long long>(word);
}

void tb_sram_write(int address, long long data, int byte_enable) {
  harness.sram_writes++;
  uint64_t& word = harness.sram_memory.at(address & 0xfffff);
  for (int lane = 0; lane < 4; lane++) {
    if (!(byte_enable >> lane & 1)) continue;
    uint64_t mask = 0x1ffull << (9 * lane);
    word = (word & ~mask) | (static_cast<uint64_t>(data) & mask);
  }
  top_sram_write(static_cast<uint32_t>(address & 0xfffff), word);
}

void tb_sram_violation(long long now, int kind) {
  harness.sram_violations++;
  std::ostringstream text;
  text << "SRAM " << (kind == 0 ? "setup" : "hold") << " violation at " << time_text(now);
  fail(text.str());
}

int tb_bridge_edge(long long now, int oe_n, int rd_n, int wr_n, int data) {
  (void)now;
  BridgeHost& bridge = harness.bridge;

  // Transfers at this edge, with the flags the design saw
  if (!bridge.rxf_n && !oe_n && !rd_n && !bridge.out.empty()) bridge.out.pop_front();
  if (!bridge.txe_n && !wr_n) bridge_take(static_cast<uint8_t>(data));

  // Flags for the next edge, with random host stalls
  std::uniform_int_distribution<int> percent(0, 99);
  bridge.rxf_n = bridge.out.empty() || percent(harness.random) < bridge.stall_percent;
  bridge.txe_n = percent(harness.random) < bridge.stall_percent;

  int byte = bridge.out.empty() ? 0 : bridge.out.front();
  return byte | (bridge.rxf_n ? 1 << 8 : 0) | (bridge.txe_n ? 1 << 9 : 0);
}

void tb_publish_cycle(int port, long long now, int enable, int error, int data) {
  if (now < harness.reset_until) return;
  PublishReceiver& receiver = harness.receivers.at(port);
  if (enable || error) receiver.last_activity = now;

  if (enable) {
    if (!receiver.in_frame) {
      if (receiver.idle < 12 && !receiver.in_reset) {
        std::ostringstream text;
        text << "publish " << port << ": gap of " << receiver.idle
             << " bytes before frame at " << time_text(now);
        fail(text.str());
      }
      receiver.in_frame    = true;
      receiver.frame_start = now;
      receiver.bytes.clear();
      receiver.line_error  = false;
    }
    receiver.bytes.push_back(static_cast<uint8_t>(data));
    if (error) receiver.line_error = true;
    return;
  }

  if (error && !receiver.in_reset) {
    std::ostringstream text;
    text << "publish " << port << ": TX_ER outside a frame at " << time_text(now);
    fail(text.str());
  }
  if (receiver.in_frame) {
    receiver.in_frame = false;
    receiver.idle = 0;
    publish_frame_end(port, receiver);
  }
  receiver.idle++;
}

void tb_trace_op(long long now, int kind, int merge_seq, int venue, int side,
                 int instrument, int price, int old_qty, int new_qty, int slot,
                 int generation, int epoch, int stamp, int amount, int origin,
                 int record_seq) {
  cda::EngineOp op;
  op.kind       = static_cast<cda::OpKind>(kind);
  op.venue      = static_cast<uint8_t>(venue);
  op.side       = static_cast<uint8_t>(side);
  op.instrument = static_cast<uint16_t>(instrument);
  op.price      = static_cast<uint32_t>(price);
  op.old_qty    = static_cast<uint32_t>(old_qty);
  op.new_qty    = static_cast<uint32_t>(new_qty);
  op.slot       = static_cast<uint8_t>(slot);
  op.generation = static_cast<uint8_t>(generation);
  op.epoch      = static_cast<uint8_t>(epoch);
  op.stamp      = static_cast<uint16_t>(stamp);
  op.amount     = amount;
  op.origin     = static_cast<cda::ReadOrigin>(origin);
  trace_op(now, op, static_cast<uint16_t>(merge_seq), static_cast<uint32_t>(record_seq));
}

void tb_trace_publish(long long now, int port, int merge_seq, int kind, int side,
                      int map, int instrument, int price, int quantity) {
  cda::Delta delta;
  delta.kind       = static_cast<cda::DeltaKind>(kind);
  delta.side       = static_cast<uint8_t>(side);
  delta.map        = static_cast<uint8_t>(map);
  delta.instrument = static_cast<uint16_t>(instrument);
  delta.price      = static_cast<uint32_t>(price);
  delta.quantity   = quantity;
  trace_publish(now, port, static_cast<uint16_t>(merge_seq), delta);
}

void tb_pin_error(long long now, int pin) {
  static const char* names[] = {"feed transmit pins not idle",
                                "phy_reset_n not as reset_n, lock and PHY_RESET give",
                                "unused", "SIWU asserted", "a TXC stopped"};
  static bool reported[5] = {false, false, false, false, false};
  if (pin < 0 || pin > 4 || reported[pin]) return;
  reported[pin] = true;
  fail(std::string("pins: ") + names[pin] + " at " + time_text(now));
}

// Netlist mode: an output of the netlist differs from the RTL copy's
void tb_netlist_pin(long long now, int pin, long long netlist, long long rtl) {
  static const char* names[] = {
    "led", "feed_txc", "feed_txd", "feed_tx_ctl", "pub_txc", "pub_txd", "pub_tx_ctl",
    "phy_mdc", "phy_mdio", "phy_reset_n", "sram_clk", "sram_clk_fb_out", "sram_a",
    "sram_dq", "sram_adv_ld", "sram_we_n", "sram_cke_n", "sram_oe_n", "sram_ce1_n",
    "sram_ce2", "sram_ce3_n", "sram_bw_n", "usb_d", "usb_rd_n", "usb_wr_n", "usb_oe_n",
    "usb_siwu_n"};
  constexpr int PINS = sizeof names / sizeof names[0];
  static int reported[PINS] = {};
  if (pin < 0 || pin >= PINS || reported[pin]++ >= 4) return;
  std::ostringstream text;
  text << "netlist: " << names[pin] << " is 0x" << std::hex << netlist << ", RTL copy 0x" << rtl
       << std::dec << " at " << time_text(now);
  fail(text.str());
}

void tb_domain_reset(long long now, int domain, int level) {
  domain_reset(now, domain, level != 0);
}

}  // extern "C"

// ============================================================================
// Reset and crossing checks
// ============================================================================

namespace tb {

TopChecks top;

static const char* domain_name(int domain) {
  static const char* names[NUM_WATCH_DOMAINS] = {
    "rx_clk[0]", "rx_clk[1]", "rx_clk[2]", "rx_clk[3]", "rx_clk[4]", "rx_clk[5]",
    "clk_eng", "clk_sram", "clk_tx", "clk_host", "reset_n"};
  return domain >= 0 && domain < NUM_WATCH_DOMAINS ? names[domain] : "unknown";
}

static std::string crossing_name(int id) {
  static const char* singles[] = {
    "publish 0 FIFO write", "publish 1 FIFO write", "publish 0 FIFO read",
    "publish 1 FIFO read", "SRAM request 0 write", "SRAM request 1 write",
    "SRAM request 2 write", "SRAM request 0 read", "SRAM request 1 read",
    "SRAM request 2 read", "SRAM return write", "SRAM return read",
    "engine register answer", "SRAM register answer", "publish register answer",
    "engine register request", "SRAM register request", "publish register request",
    "host fault pulse"};
  if (id < 6)  return "feed " + std::to_string(id) + " FIFO commit";
  if (id < 12) return "feed " + std::to_string(id - 6) + " FIFO read";
  if (id < 18) return "feed " + std::to_string(id - 12) + " register answer";
  if (id < 24) return "feed " + std::to_string(id - 18) + " register request";
  if (id - 24 < static_cast<int>(sizeof singles / sizeof singles[0])) return singles[id - 24];
  return "crossing " + std::to_string(id);
}

// Words the zero sweep writes, 0 up to the last used address
constexpr uint32_t ZERO_SWEEP_WORDS = 1u << 18;

// An uncorrectable word ends every venue's book as an SRAM reset does, and
// the controller writes zero to every word before it takes requests again.
// The model is zeroed here because the update request of every op that
// passes the merge from now on is carried out after the zero sweep. Reads
// already on the bus, the rest of a purge among them, return the old words,
// so those are kept until the sweep writes each address. An update that
// passed the merge earlier but still waits in the controller is carried out
// after the sweep too, and the model loses it. The CLEAR sweep frees its
// slot, so the book and word checks are unaffected, but a checked one reads
// zero and counts in sram_mismatch, which the model does not.
static void uncorrectable_found(uint32_t address) {
  top.uncorrectable_events++;
  top.last_uncorrectable = now_ps();
  std::ostringstream text;
  text << "uncorrectable word read at address 0x" << std::hex << address;
  note(text.str());
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
  harness.expected_corrects.clear();
  harness.clears_pending = cda::NUM_INSTRUMENTS * 2;

  top.words_before_zero.resize(ZERO_SWEEP_WORDS);
  for (uint32_t word = 0; word < ZERO_SWEEP_WORDS; word++)
    top.words_before_zero[word] = harness.sram_model.word(word);
  top.zero_sweep_due  = true;
  top.zero_sweep_next = 0;
  harness.sram_model.fill(cda::Sram::encode(0));
  for (const auto& refresh : top.open_refresh) {
    if (refresh.open && refresh.levels < refresh.expected) top.refresh_open_at_uncorrectable++;
  }
}

void top_sram_read(uint32_t address, uint64_t word) {
  // Purge words, slots 0 to 31 of one ladder in order. A purge cut short by
  // a clk_eng reset is passed over once a later one goes on.
  auto& open = top.open_purges;
  for (size_t i = 0; i < open.size(); i++) {
    if (address != open[i].base + static_cast<uint32_t>(open[i].next)) continue;
    open.erase(open.begin(), open.begin() + static_cast<long>(i));
    top.sram.purge_words++;
    OpenPurge& purge = open.front();
    SweepTimes& sweep = top.sweep;
    int64_t now = now_ps();
    if (purge.next == 0) {
      purge.start = now;
      if (sweep.last_word != INT64_MIN)
        sweep.idle_ns.push_back(static_cast<double>(now - sweep.last_word) / PS_PER_NS);
      if (sweep.first_word == INT64_MIN) sweep.first_word = now;
    }
    bool unswept = top.zero_sweep_due && address >= top.zero_sweep_next;
    purge.words[purge.next] = unswept ? top.words_before_zero[address] : harness.sram_model.word(address);
    if (++purge.next == cda::NUM_SLOTS) {
      top.sram.purges_read++;
      double span = static_cast<double>(now - purge.start) / PS_PER_NS;
      sweep.span_ns.push_back(span);
      sweep.reading_ns += span;
      sweep.last_word = now;

      // A read whose sweep was cut short gives no op, so a later read of
      // the ladder replaces it
      top.purge_reads[purge.base] = PurgeWords{purge.words, now};
      open.pop_front();
    }
    break;
  }

  cda::DecodedWord decoded = cda::Sram::decode(word);
  if (decoded.status == cda::WordStatus::Corrected) top.corrected_reads++;

  // Reads already issued when the first one is found are discarded, and the
  // zero sweep that follows takes 2.1 ms, so one event is taken per 1 ms
  if (decoded.status == cda::WordStatus::Uncorrectable &&
      (top.last_uncorrectable == INT64_MIN || now_ps() - top.last_uncorrectable > 1000 * PS_PER_US))
    uncorrectable_found(address);
}

void top_sram_write(uint32_t address, uint64_t word) {
  if (top.zero_sweep_due && address == top.zero_sweep_next && word == cda::Sram::encode(0) &&
      ++top.zero_sweep_next == ZERO_SWEEP_WORDS) {
    top.zero_sweep_due = false;
    top.words_before_zero = std::vector<uint64_t>();
  }
  if (word == cda::Sram::encode(0)) {
    for (auto it = top.flips_after_zero.begin(); it != top.flips_after_zero.end(); ++it) {
      if (it->address != address) continue;
      harness.sram_memory[address] ^= it->mask;
      harness.sram_model.flip(address, it->mask);
      top.flips_after_zero.erase(it);
      break;
    }
  }
  for (auto& held : top.held_requests) {
    if (!held.written && held.address == address && word == cda::Sram::encode(held.quantity))
      held.written = true;
  }
}

// A PURGE takes the model words as its read found them on the bus. The
// model can have changed them since only by zeroing after an uncorrectable
// word or by a damaged bit put in afterwards.
bool purge_words_read(const cda::EngineOp& op, cda::PurgeRead& read) {
  auto found = top.purge_reads.find(cda::Sram::address(op.venue, op.instrument, op.side, 0));
  if (found == top.purge_reads.end()) return false;

  const auto& words = found->second.words;
  top.sweep.to_merge_ns.push_back(static_cast<double>(now_ps() - found->second.end) / PS_PER_NS);
  bool differs = false;
  read.uncorrectable = false;
  for (int slot = 0; slot < cda::NUM_SLOTS; slot++) {
    cda::DecodedWord decoded = cda::Sram::decode(words[slot]);
    differs = differs || read.words[slot] != decoded.data;
    read.words[slot] = decoded.data;
    if (decoded.status == cda::WordStatus::Uncorrectable) read.uncorrectable = true;
  }
  top.purge_reads.erase(found);
  if (differs)
    note("PURGE of venue " + std::to_string(op.venue) + " instrument " + std::to_string(op.instrument) +
         (op.side ? " ask" : " bid") + " takes the words read before the zero sweep");
  return true;
}

// Purge reads of a long run, to show whether the bus, the return path or the
// merge paces a sweep. Reads of different sweeps are taken together.
void sweep_report() {
  SweepTimes& sweep = top.sweep;
  if (sweep.span_ns.empty()) return;
  auto median = [](std::vector<double> values) {
    if (values.empty()) return 0.0;
    std::sort(values.begin(), values.end());
    return values[values.size() / 2];
  };
  auto mean = [](const std::vector<double>& values) {
    double sum = 0.0;
    for (double value : values) sum += value;
    return values.empty() ? 0.0 : sum / static_cast<double>(values.size());
  };
  double window = static_cast<double>(sweep.last_word - sweep.first_word) / PS_PER_NS;
  char text[320];
  std::snprintf(text, sizeof text,
                "purge reads: %zu of 32 words over %.1f us, reading %.1f%% of it; "
                "span median %.0f ns, mean %.0f; gap to the next read median %.0f ns, mean %.0f; "
                "last word to the merge median %.0f ns, mean %.0f",
                sweep.span_ns.size(), window / 1000.0, 100.0 * sweep.reading_ns / std::max(1.0, window),
                median(sweep.span_ns), mean(sweep.span_ns), median(sweep.idle_ns), mean(sweep.idle_ns),
                median(sweep.to_merge_ns), mean(sweep.to_merge_ns));
  note(text);
}

void top_publish_frame(int port, int64_t start, bool good, size_t deltas) {
  // A frame begun before a clk_tx reset belongs to the counts it cleared
  const ReleaseRecord& tx = top.domains[DOMAIN_TX];
  if (start < tx.left || (tx.entered != INT64_MIN && start <= tx.entered)) return;
  PublishCounts& counts = top.publish[port];
  counts.frames++;
  if (good) counts.deltas += deltas;
  else counts.cut++;
}

}  // namespace tb

extern "C" {

int tb_top_force(long long now) {
  return (now < top.board_until ? 1 : 0) | (now < top.host_until ? 2 : 0) |
         (now < top.pll_until ? 4 : 0);
}

void tb_top_reset(long long now, int domain, int level) {
  if (domain < 0 || domain >= NUM_WATCH_DOMAINS) return;
  ReleaseRecord& record = top.domains[domain];
  record.in_reset = level != 0;
  if (level) {
    record.entered = now;

    // A domain reset comes from reset_n, a loss of lock for the PLL domains
    // or a DOMAIN_RESET request, and from nothing else
    if (domain < DOMAIN_HOST && now >= harness.reset_until) {
      bool pin = top.domains[DOMAIN_BOARD].in_reset;
      bool lock = domain >= DOMAIN_ENG && now < top.pll_until;
      if (top.domain_requests[domain] > 0) top.domain_requests[domain]--;
      else if (!pin && !lock)
        fail(std::string("reset: ") + domain_name(domain) + " reset at " + time_text(now) +
             " with no DOMAIN_RESET request, board reset or loss of lock");
    }
    if (domain == DOMAIN_ENG) {
      top.purge_reads.clear();
      top.engine = EngineCounts{};
      top.engine.depth_drop_base    = harness.ladders.depth_drop_count();
      top.engine.correct_stale_base = harness.ladders.correct_stale_count();
      top.engine.correct_unsure_base = harness.ladders.correct_unsure_count();
    } else if (domain == DOMAIN_SRAM) {
      const cda::SramCounters& model = harness.sram_model.counters();
      top.sram = SramCounts{};
      top.sram.mismatch_base      = model.sram_mismatch;
      top.sram.corrected_base     = model.sram_corrected;
      top.sram.uncorrectable_base = model.sram_uncorrectable;
      top.sram.purge_base         = model.sram_purge_reads;
      top.sram.events_base        = top.uncorrectable_events;
      top.held_requests.clear();
      top.open_purges.clear();
      top.purge_reads.clear();
      top.zero_sweep_due = false;
      harness.sram_model.fill(cda::Sram::encode(0));
    } else if (domain == DOMAIN_TX) {
      top.publish = {};
    }
    return;
  }

  record.left = now;
  record.count++;
  if (domain == DOMAIN_TX || domain == DOMAIN_BOARD) top.first_delta = INT64_MIN;

  // Frame offered in the first cycle after a port reset
  if (domain < cda::NUM_VENUES && top.first_frame[domain].armed && now >= harness.reset_until) {
    FirstFrame& first = top.first_frame[domain];
    first.armed = false;
    FeedTransmitter& transmitter = harness.transmitters[domain];
    if (transmitter.current) {
      note(std::string("first frame of ") + domain_name(domain) +
           " waits behind a frame cut by the reset");
    }
    feed_queue_frame(domain, first.frame, cda::FeedFaults{}, false);
    std::rotate(transmitter.queue.rbegin(), transmitter.queue.rbegin() + 1,
                transmitter.queue.rend());
    transmitter.gap  = 0;
    transmitter.idle = 100;
  }
}

void tb_release_edge(long long now, int domain, int channel, int edge_number, int offered,
                     int accepted) {
  if (domain < 0 || domain >= NUM_WATCH_DOMAINS || channel < 0 || channel >= NUM_CHANNELS) return;
  ReleaseChannel& record = top.domains[domain].channels[channel];
  if (edge_number == 1) {
    record = ReleaseChannel{};
    record.first_edge = now;
    record.offered_at_first = offered != 0;
  }
  if (offered && !record.offered) record.offered = edge_number;
  if (accepted && !record.accepted) record.accepted = edge_number;
}

void tb_domain_request(long long now, int bits) {
  (void)now;
  for (int domain = 0; domain < DOMAIN_HOST; domain++)
    if (bits >> domain & 1) top.domain_requests[domain]++;
}

void tb_crossing(long long now, int id, int held) {
  top.crossing_errors++;
  std::ostringstream text;
  text << "crossing: " << crossing_name(id) << " took a transfer " << held
       << " edges into the reset behind it, at " << time_text(now);
  fail(text.str());
}

// Each kind of message, named by the text before its first colon, is
// reported up to 16 times
void tb_check_fail(long long now, const char* text) {
  static std::map<std::string, int> reported;
  std::string message(text);
  if (reported[message.substr(0, message.find(':'))]++ < 16) fail(message + ", at " + time_text(now));
}

void tb_corner(int kind) {
  if (kind >= 0 && kind < TopChecks::CORNERS) top.corners[kind]++;
}

// A write sent to the armed address starts the host reset in the next
// oscillator half period, while the slave still has the request. The
// command is never answered, so the bridge model drops it.
void tb_request_sent(long long now, int id, int address) {
  int64_t armed = top.reset_on_send;
  if (armed < 0) return;
  int block = static_cast<int>(armed >> 12 & 0xf);
  int target = block == 1 ? static_cast<int>(armed >> 8 & 0xf) : block <= 5 ? 6 : block == 6 ? 7 : 8;
  if (id != target || (address & 0xff) != (armed & 0xff)) return;
  top.reset_on_send = -1;
  top.host_until    = now + top.reset_hold_ps;
  harness.bridge.waiting.clear();
  harness.bridge.out.clear();
  note("host reset started by the request to offset " + std::to_string(address) + " at " +
       time_text(now));
}

void tb_watch_op(long long now, int kind, int merge_seq, int origin, int side, int instrument) {
  if (now < harness.reset_until) return;
  (void)instrument;
  EngineCounts& counts = top.engine;
  uint16_t seq = static_cast<uint16_t>(merge_seq);
  counts.ops++;
  if (counts.ops == 1) {
    counts.first_kind = kind;
    counts.first_seq  = seq;
    counts.first_time = now;
  }
  if (kind == static_cast<int>(cda::OpKind::Clear)) counts.clear_ops++;
  counts.op_kind[seq] = kind | origin << 4 | side << 8;
  if (kind == static_cast<int>(cda::OpKind::Read) && origin == 0 && side == 0)
    counts.refresh_reads++;
  if (kind == static_cast<int>(cda::OpKind::Purge)) {
    counts.purge_ops++;
    if (counts.last_purge == INT64_MIN || now - counts.last_purge > 50 * PS_PER_US) counts.sweeps++;
    counts.last_purge = now;
    if (origin == 2 && side == 0) counts.purge_last.insert(seq);
  }
}

// The merge number of a delta maps to the model only once ops have passed
static bool tags_known() { return harness.ops_seen > 0; }

void tb_watch_delta(long long now, int port, int merge_seq, int kind, int side, int map,
                    int instrument, int quantity) {
  if (now < harness.reset_until) return;
  EngineCounts& counts = top.engine;
  uint16_t seq = static_cast<uint16_t>(merge_seq);
  if (top.first_delta == INT64_MIN) top.first_delta = now;
  if (kind == static_cast<int>(cda::DeltaKind::Level) && quantity == 0 && map != 0)
    counts.negative++;

  // Follow the refresh being written to this port
  TopChecks::OpenRefresh& open = top.open_refresh[port];
  if (open.open) {
    if (kind == static_cast<int>(cda::DeltaKind::Level) && instrument == open.instrument &&
        side == open.side && open.levels < open.expected)
      open.levels++;
    else
      open.open = false;
  }
  if (kind != static_cast<int>(cda::DeltaKind::Clear)) return;

  // A refresh of a side starts with its CLEAR, tagged with the op that read
  // it; the CLEAR pair of a port move has no such op
  auto op = counts.op_kind.find(seq);
  int op_kind = op == counts.op_kind.end() ? -1 : (op->second & 0xf);
  int origin = op == counts.op_kind.end() ? -1 : (op->second >> 4 & 0xf);
  bool refresh = op_kind == static_cast<int>(cda::OpKind::Clear) ||
                 op_kind == static_cast<int>(cda::OpKind::Purge) ||
                 (op_kind == static_cast<int>(cda::OpKind::Read) && origin == 0);
  if (refresh) {
    counts.refreshes++;
    counts.refreshed.insert(seq);
    if (side == 0) {
      counts.refresh_pairs++;
      if (op_kind == static_cast<int>(cda::OpKind::Read)) counts.read_refresh_pairs++;
    }
    if (tags_known()) {
      cda::TopTen levels = harness.ladders.top_ten_at(instrument, side, tag_of(seq));
      open = TopChecks::OpenRefresh{};
      open.open       = true;
      open.instrument = instrument;
      open.side       = side;
      for (const auto& level : levels) open.expected += level.valid ? 1 : 0;
      open.open = open.expected > 0;
    }
  } else {
    counts.move_clears.insert(seq);
  }
}

void tb_watch_request(long long now, int source, int kind, int venue, int side, int instrument,
                      int slot, int bit_set, int new_qty) {
  if (now < harness.reset_until) return;
  (void)source;
  (void)bit_set;
  top.sram.requests++;
  if (kind >= 0 && kind < 3) top.sram.offered_kind[kind]++;
  const ReleaseRecord& released = top.domains[DOMAIN_SRAM];
  if (bit_set && released.left != INT64_MIN && now - released.left < 1 * PS_PER_US)
    top.sram.early_checked++;
  const ReleaseRecord& sram = top.domains[DOMAIN_SRAM];
  if (kind == static_cast<int>(cda::SramRequestKind::Update) && sram.left != INT64_MIN &&
      now - sram.left < 1 * PS_PER_US && new_qty != 0) {
    TopChecks::HeldRequest held;
    held.address  = cda::Sram::address(venue, instrument, side, slot);
    held.quantity = static_cast<uint32_t>(new_qty);
    top.held_requests.push_back(held);
  }
}

void tb_watch_taken(int source, int kind, int venue, int side, int instrument) {
  (void)source;
  if (now_ps() < harness.reset_until) return;
  if (kind >= 0 && kind < 3) top.sram.taken_kind[kind]++;
  if (kind == static_cast<int>(cda::SramRequestKind::Purge))
    top.open_purges.push_back(OpenPurge{cda::Sram::address(venue, instrument, side, 0), 0});
}

void tb_led(int value) { top.led = value; }

void tb_venue_event(long long now, int event_kind, int venues, int states) {
  (void)now;
  if (event_kind < 0 || event_kind >= TopChecks::EVENTS) return;
  if (event_kind == 3) top.fault_masks[venues]++;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    if (!(venues >> venue & 1)) continue;
    int state = states >> (3 * venue) & 7;
    top.venue_events[venue][event_kind][state]++;
    if (event_kind >= 4 && event_kind <= 7 && (states >> (24 + venue) & 1))
      top.marker_with_port_fault[venue]++;
  }
}

void tb_return_peak(int used) {
  top.return_peak = std::max(top.return_peak, used);
}

}  // extern "C"

// ============================================================================
// PHY management
// ============================================================================

namespace tb {

constexpr int MDIO_FRAME_EDGES = 64;
constexpr int64_t MDC_PERIOD_PS = 533333;
constexpr int64_t MDC_HALF_PS   = 266667;
constexpr int64_t MDC_SLACK_PS  = 20000;        // one clk_host cycle and the clock's drift

static void mdio_fail(const std::string& text) { fail("MDIO: " + text + " at " + time_text(now_ps())); }

// Sampled bit n of the frame, from 1
static int frame_bit(const MdioModel& model, int n) {
  return static_cast<int>(model.bits >> (MDIO_FRAME_EDGES - n) & 1);
}

static int frame_field(const MdioModel& model, int first, int count) {
  int value = 0;
  for (int n = first; n < first + count; n++) value = value << 1 | frame_bit(model, n);
  return value;
}

static void mdio_frame_start(MdioModel& model, int64_t now) {
  if (model.edges != 0 && model.edges != MDIO_FRAME_EDGES) {
    const ReleaseRecord& host = top.domains[DOMAIN_HOST];
    if (host.entered != INT64_MIN && host.entered >= model.frame_start) {
      model.cut_frames++;
      note("MDIO: frame cut by a host reset after " + std::to_string(model.edges) + " bits");
    } else {
      mdio_fail("frame of " + std::to_string(model.edges) + " bits");
    }
  }
  model.edges       = 0;
  model.bits        = 0;
  model.read        = false;
  model.answering   = false;
  model.frame_start = now;
}

// Returns what the PHYs drive after this edge: bit 1 drive, bit 0 value
static int mdio_rising(MdioModel& model, int64_t now, int mdio, bool released) {
  if (model.last_rise == INT64_MIN || now - model.last_rise > 2 * MDC_PERIOD_PS)
    mdio_frame_start(model, now);
  else if (std::llabs(now - model.last_rise - MDC_PERIOD_PS) > MDC_SLACK_PS)
    mdio_fail("MDC period " + std::to_string(now - model.last_rise) + " ps");
  if (model.last_fall != INT64_MIN && now - model.last_fall < 2 * MDC_PERIOD_PS &&
      std::llabs(now - model.last_fall - MDC_HALF_PS) > MDC_SLACK_PS)
    mdio_fail("MDC low for " + std::to_string(now - model.last_fall) + " ps");
  model.last_rise = now;

  if (model.edges == MDIO_FRAME_EDGES) {
    mdio_fail("more than 64 bits in a frame");
    return 0;
  }
  int n = ++model.edges;
  model.bits |= static_cast<uint64_t>(mdio & 1) << (MDIO_FRAME_EDGES - n);

  // The appliance drives every bit but the turnaround and data of a read
  bool appliance_bit = !(model.read && n >= 47);
  if (appliance_bit && released) mdio_fail("MDIO released in bit " + std::to_string(n));
  if (!appliance_bit && !released) mdio_fail("MDIO driven by the appliance in bit " + std::to_string(n));

  if (n <= 32 && !mdio) mdio_fail("preamble bit " + std::to_string(n) + " is 0");
  if (n == 34 && frame_field(model, 33, 2) != 1) mdio_fail("start bits are not 01");
  if (n == 36) {
    int opcode = frame_field(model, 35, 2);
    if (opcode != 1 && opcode != 2) mdio_fail("opcode " + std::to_string(opcode));
    model.read = opcode == 2;
  }
  int phy = frame_field(model, 37, 5);
  int reg = frame_field(model, 42, 5);
  if (n == 46 && model.read && model.phys.count(phy)) {
    model.answering = true;
    model.answer    = model.phys[phy][reg];
  }

  // A read: the PHY drives 0 in the second turnaround bit, then its data
  if (model.read) {
    if (!model.answering || n < 47 || n >= MDIO_FRAME_EDGES) return 0;
    if (n == 47) return 2;
    return 2 | (model.answer >> (MDIO_FRAME_EDGES - 1 - n) & 1);
  }

  // A write: turnaround 10, then the data into the addressed PHY
  if (n == 48 && frame_field(model, 47, 2) != 2) mdio_fail("write turnaround is not 10");
  if (n == MDIO_FRAME_EDGES) {
    uint16_t data = static_cast<uint16_t>(frame_field(model, 49, 16));
    if (model.phys.count(phy)) model.phys[phy][reg] = data;
    model.last_write = static_cast<uint64_t>(phy) << 24 | static_cast<uint64_t>(reg) << 16 | data;
    model.write_count++;
  }
  if (n == MDIO_FRAME_EDGES) model.frames++;
  return 0;
}

}  // namespace tb

extern "C" {

int tb_mdio_edge(long long now, int mdc, int mdio, int released) {
  MdioModel& model = top.mdio;
  if (now < harness.reset_until) return 0;

  // Eight PHYs at addresses 1 to 8, one per feed and publish port
  if (model.phys.empty()) {
    for (int address = 1; address <= 8; address++) {
      std::array<uint16_t, 32> registers{};
      for (int reg = 0; reg < 32; reg++)
        registers[reg] = static_cast<uint16_t>(address << 8 | reg << 2 | 1);
      model.phys[address] = registers;
    }
  }
  if (!mdc) {
    // A host reset sets MDC low at once, so the high time it cuts is not checked
    bool host_reset = top.domains[DOMAIN_HOST].entered >= model.last_rise;
    if (model.last_rise != INT64_MIN && now - model.last_rise < 2 * MDC_PERIOD_PS && !host_reset &&
        std::llabs(now - model.last_rise - MDC_HALF_PS) > MDC_SLACK_PS)
      mdio_fail("MDC high for " + std::to_string(now - model.last_rise) + " ps");
    model.last_fall = now;
    if (model.read && model.edges == MDIO_FRAME_EDGES) model.frames++, model.read = false;
    return 0;
  }
  return mdio_rising(model, now, mdio, released != 0);
}

void tb_mdio_error(long long now, int kind, long long value) {
  static const char* names[] = {"setup or hold at the PHY of", "both sides drive MDIO",
                                "MDIO driven between frames for", "MDC high between frames for"};
  std::ostringstream text;
  text << names[kind < 0 || kind > 3 ? 0 : kind];
  if (value) text << " " << value << " ps";
  text << " at " << time_text(now);
  static int reported = 0;
  if (reported++ < 8) fail("MDIO: " + text.str());
}

void tb_phy_reset(long long now, int level) {
  (void)now;
  top.phy_in_reset = level == 0;
  if (top.phy_in_reset && now >= harness.reset_until) {
    for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
  }
}

}  // extern "C"
