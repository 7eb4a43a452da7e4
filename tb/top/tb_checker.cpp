// ============================================================================
// tb_checker.cpp
// Trace checks against the reference model
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <sstream>

#include "tb_harness.hpp"

namespace tb {

// Records reach the merge after the FCS check, the FIFO commit and the
// pointer crossing, so a port counts as waiting only this long after the
// last byte of the frame.
constexpr int64_t FAIRNESS_MARGIN_PS = 400 * PS_PER_NS;

// Tags of an engine reset are moved this far on, so old and new numbers
// never meet in the model's history.
constexpr uint64_t EPOCH_STEP = 0x10000;

struct TagState {
  bool     started   = false;
  bool     restarted = false;
  uint64_t last      = 0;
  uint16_t last16    = 0;
};

static TagState tags;

// The power-on reset of every domain is not a domain reset, so events count
// only after the domain has been released once after the board reset. Traces
// taken before that carry power-up values and are ignored.
static bool released[DOMAIN_HOST + 1] = {};

static std::vector<int64_t> last_grant_time(cda::NUM_VENUES, 0);
static std::vector<int> last_grant_side(cda::NUM_VENUES, -1);
static size_t checker_errors_seen = 0;

static std::string op_text(const cda::EngineOp& op) { return cda::to_string(op); }

static void forward_checker_errors() {
  const auto& errors = harness.checker.errors();
  while (checker_errors_seen < errors.size()) {
    fail("conflation: " + errors[checker_errors_seen]);
    checker_errors_seen++;
  }
}

// ============================================================================
// Feed frames leaving the PHY model
// ============================================================================

// A venue out of the book loses its records from a known entry on until the
// merge applies a record after its next SNAPSHOT_BEGIN, so skips are allowed
// in that window and nowhere else.
static void open_drop_window(VenueTrack& track, size_t from) {
  if (track.dropping && track.drop_from <= from) return;
  track.dropping  = true;
  track.drop_from = from;
}

void venue_fault_now(int venue) {
  VenueTrack& track = harness.venues[venue];
  open_drop_window(track, track.cursor);
}

// An engine reset holds the write side of every port FIFO in reset until a
// little after the engine leaves it, and a frame that overlaps that window is
// refused as for a full FIFO. Frames within the synchronizer delays of either
// edge may go either way, so their port's counters are not compared.
static bool refused_by_engine_reset(int port, int64_t start, int64_t end) {
  const int64_t margin = 100 * PS_PER_NS;
  int64_t enter = harness.engine_reset_enter;
  int64_t leave = harness.engine_in_reset ? INT64_MAX : harness.engine_reset_exit;
  if (enter == INT64_MIN) return false;
  bool near_enter = end >= enter - margin && end <= enter + margin;
  bool near_leave = leave != INT64_MAX && start >= leave - margin && start <= leave + 2 * margin;
  if (near_enter || near_leave) {
    if (!harness.counters_uncertain[port])
      note("feed port " + std::to_string(port) + " frame at the edge of an engine reset");
    harness.counters_uncertain[port] = true;
  }
  return end >= enter && (leave == INT64_MAX || start <= leave + margin);
}

// A frame that ends inside a port reset never reaches the port, and one that
// a reset cut short reaches it without its preamble, as a line error.
void feed_frame_done(int port, SentFrame& frame, int64_t now) {
  FeedTransmitter& transmitter = harness.transmitters[port];
  bool cut = transmitter.cut;
  transmitter.cut = false;
  if (transmitter.in_reset) return;
  cda::FeedPort& model = harness.ports[port];
  bool refused = refused_by_engine_reset(port, transmitter.frame_start, now);
  model.receive(frame.frame, frame.line_error || cut, refused ? 0 : SIZE_MAX);
  VenueTrack& track = harness.venues[port];
  for (const auto& entry : model.take_entries()) {
    ExpectedEntry expected;
    expected.entry     = entry;
    expected.last_byte = now;
    if (entry.kind == cda::FeedKind::Gap || entry.kind == cda::FeedKind::Limit)
      open_drop_window(track, track.entries.size());
    if (entry.kind == cda::FeedKind::Gap) long_gap_seen(port, now);
    track.entries.push_back(expected);
  }
}

// ============================================================================
// Merge output
// ============================================================================

static bool entry_in_range(int venue, const ExpectedEntry& expected) {
  return cda::make_update(harness.costs, venue, expected.entry).has_value();
}

static bool skip_allowed(int venue, const VenueTrack& track, size_t index) {
  const ExpectedEntry& expected = track.entries[index];
  if (expected.entry.kind != cda::FeedKind::Level) return true;
  if (!entry_in_range(venue, expected)) return true;
  return track.dropping && index >= track.drop_from;
}

static void check_fairness(int venue, int side) {
  if (!harness.fairness_check) return;
  for (int other = 0; other < cda::NUM_VENUES; other++) {
    if (other == venue) continue;
    const VenueTrack& track = harness.venues[other];
    if (track.dropping || track.cursor >= track.entries.size()) continue;
    const ExpectedEntry& waiting = track.entries[track.cursor];
    if (waiting.entry.kind != cda::FeedKind::Level || !entry_in_range(other, waiting))
      continue;
    if (waiting.entry.side != side || last_grant_side[venue] != side) continue;

    int64_t available = std::max(waiting.last_byte + FAIRNESS_MARGIN_PS,
                                 last_grant_time[other] + 100 * PS_PER_NS);
    if (available <= last_grant_time[venue] && last_grant_time[other] < last_grant_time[venue]) {
      std::ostringstream text;
      text << "fairness: port " << venue << " granted twice while port " << other
           << " waited with sequence " << waiting.entry.record_seq;
      fail(text.str());
    }
  }
}

static bool match_update(cda::EngineOp& op, uint32_t record_seq, int64_t now, int64_t& feed) {
  int venue = op.venue;
  if (venue >= cda::NUM_VENUES) {
    fail("UPDATE with venue " + std::to_string(venue));
    return false;
  }
  VenueTrack& track = harness.venues[venue];

  size_t found = track.entries.size();
  for (size_t i = track.cursor; i < track.entries.size(); i++) {
    const auto& entry = track.entries[i].entry;
    if (entry.kind == cda::FeedKind::Level && entry.record_seq == record_seq) {
      found = i;
      break;
    }
  }
  if (found == track.entries.size()) {
    std::ostringstream text;
    text << "merge: UPDATE of venue " << venue << " sequence " << record_seq
         << " is not a pending record of that venue: " << op_text(op);
    fail(text.str());
    return false;
  }

  // Records passed over
  size_t lost = 0;
  size_t first_lost = 0;
  for (size_t i = track.cursor; i < found; i++) {
    if (skip_allowed(venue, track, i)) {
      if (track.entries[i].entry.kind == cda::FeedKind::Level) track.skipped++;
      continue;
    }
    if (lost++ == 0) first_lost = i;
  }
  if (lost) {
    std::ostringstream text;
    text << "merge: venue " << venue << " lost " << lost << " records from "
         << cda::to_string(track.entries[first_lost].entry) << ", next op carries sequence "
         << record_seq << " (venue "
         << (track.dropping ? "dropping from entry " + std::to_string(track.drop_from)
                            : std::string("live")) << ")";
    fail(text.str());
  }

  // A venue back from a fault must apply every record after its snapshot
  if (track.dropping) {
    std::optional<size_t> begin;
    for (size_t i = found; i-- > track.drop_from;) {
      if (track.entries[i].entry.kind == cda::FeedKind::SnapBegin) {
        begin = i;
        break;
      }
    }
    if (begin) {
      for (size_t i = *begin + 1; i < found; i++) {
        const auto& expected = track.entries[i];
        if (expected.entry.kind == cda::FeedKind::Level && entry_in_range(venue, expected)) {
          std::ostringstream text;
          text << "merge: venue " << venue << " lost snapshot record "
               << cda::to_string(expected.entry);
          fail(text.str());
        }
      }
      track.dropping = false;
    }
  }

  // Adjusted fields
  auto expected = cda::make_update(harness.costs, venue, track.entries[found].entry);
  if (!expected) {
    fail("merge: UPDATE for a record adjusted out of range: " + op_text(op));
  } else if (expected->side != op.side || expected->instrument != op.instrument ||
             expected->price != op.price || expected->old_qty != op.old_qty ||
             expected->new_qty != op.new_qty) {
    fail("merge: UPDATE " + op_text(op) + " differs from the model's " +
         op_text(*expected));
  }

  check_fairness(venue, op.side);
  last_grant_time[venue] = now;
  last_grant_side[venue] = op.side;

  track.cursor = found + 1;
  track.applied++;
  feed = track.entries[found].last_byte;
  return true;
}

static bool match_correct(const cda::EngineOp& op) {
  auto& pending = harness.expected_corrects;
  for (auto it = pending.begin(); it != pending.end(); ++it) {
    if (it->side == op.side && it->instrument == op.instrument && it->slot == op.slot &&
        it->generation == op.generation && it->epoch == op.epoch && it->stamp == op.stamp &&
        it->amount == op.amount) {
      pending.erase(it);
      return true;
    }
  }
  fail("merge: CORRECT that the model did not produce: " + op_text(op));
  return false;
}

void trace_op(int64_t now, const cda::EngineOp& traced, uint16_t seq16, uint32_t record_seq) {
  if (!released[DOMAIN_ENG]) return;
  if (harness.engine_in_reset) {
    fail("merge: op while clk_eng is in reset: " + op_text(traced));
    return;
  }

  // Merge sequence numbers, +1 per op
  if (tags.started && !tags.restarted && seq16 != static_cast<uint16_t>(tags.last16 + 1)) {
    std::ostringstream text;
    text << "merge: sequence " << seq16 << " follows " << tags.last16;
    fail(text.str());
  }
  if (!tags.started) {
    tags.last = EPOCH_STEP + seq16;
    tags.started = true;
  } else if (tags.restarted) {
    tags.last = tags.last + EPOCH_STEP + seq16;
  } else {
    tags.last += static_cast<uint16_t>(seq16 - tags.last16);
  }
  tags.restarted = false;
  tags.last16 = seq16;
  uint64_t tag = tags.last;

  harness.ops_seen++;
  harness.last_op_time = now;

  if (harness.plant == "skip_update" && harness.ops_seen == 200) return;

  cda::EngineOp op = traced;
  op.merge_seq = tag;
  int64_t feed = 0;
  switch (op.kind) {
    case cda::OpKind::Update:
      match_update(op, record_seq, now, feed);
      break;
    case cda::OpKind::Correct:
      if (harness.clears_pending == 0) match_correct(op);
      break;
    case cda::OpKind::Purge: {
      cda::PurgeRead read = harness.sram_model.purge_read(op.venue, op.instrument, op.side);
      if (!purge_words_read(op, read))
        fail("merge: PURGE whose words were never read on the SRAM bus: " + op_text(op));
      op.purge_words = read.words;
      if (read.uncorrectable) note("model purge read found an uncorrectable word");
      break;
    }
    case cda::OpKind::Clear:
      if (harness.clears_pending > 0) harness.clears_pending--;
      break;
    case cda::OpKind::Read:
    case cda::OpKind::Fence:
      break;
    default:
      fail("merge: unknown op kind " + std::to_string(static_cast<int>(op.kind)));
      return;
  }

  cda::EngineResult result = harness.ladders.apply(op);
  if (harness.verbose) {
    std::ostringstream text;
    text << "op " << tag << " " << op_text(op);
    if (op.kind == cda::OpKind::Update) text << " record " << record_seq;
    text << " -> " << cda::to_string(result.completion);
    note(text.str());
  }

  if (feed) latency_op(tag, op, record_seq, feed, now, result.completion.deltas.size());

  // An unsure CORRECT clears the book as an uncorrectable word does, with
  // the SRAM words left as they are
  if (result.correct_unsure) {
    note("CORRECT " + op_text(op) + " is unsure, the book is cleared");
    harness.unsure_corrects++;
    for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
    harness.expected_corrects.clear();
    harness.clears_pending = cda::NUM_INSTRUMENTS * 2;
  }

  if (op.kind == cda::OpKind::Purge) {
    purge_op_seen(op.venue, now);
    for (auto& watch : harness.purges) {
      if (watch.venue != op.venue) continue;
      watch.sweep_seen = true;
      if (result.completion.changed) watch.needed[op.instrument * 2 + op.side] = tag;
    }
  }

  if (result.request && result.request->kind == cda::SramRequestKind::Update) {
    cda::SramResult sram = harness.sram_model.update(*result.request);
    if (sram.mismatch && harness.clears_pending == 0) {
      if (sram.correct) harness.expected_corrects.push_back(*sram.correct);
      venue_fault_now(result.request->venue);
    }
    if (sram.uncorrectable) note("model SRAM update found an uncorrectable word");
  }
}

// ============================================================================
// Delta unit output and publish frames
// ============================================================================

uint64_t tag_of(uint16_t seq16) {
  return tags.last - static_cast<uint16_t>(tags.last16 - seq16);
}

void trace_publish(int64_t now, int port, uint16_t seq16, const cda::Delta& delta) {
  PublishReceiver& receiver = harness.receivers[port];
  if (!released[DOMAIN_ENG] || receiver.in_reset || receiver.trace_blocked) return;
  if (!tags.started) {
    fail("delta: published before any op passed the merge");
    return;
  }
  TracePublish entry;
  entry.time  = now;
  entry.tag   = tag_of(seq16);
  entry.delta = delta;
  receiver.trace.push_back(entry);
}

static bool same_wire(const cda::Delta& a, const cda::Delta& b) {
  return a.kind == b.kind && a.side == b.side && a.map == b.map &&
         a.instrument == b.instrument && a.price == b.price && a.quantity == b.quantity;
}

static bool read_by_op(uint64_t tag, const cda::Delta& delta) {
  auto op = harness.ladders.op_at(tag);
  if (!op || op->instrument != delta.instrument || op->side != delta.side) return false;
  return (op->kind == cda::OpKind::Read && op->origin != cda::ReadOrigin::Host) ||
         op->kind == cda::OpKind::Purge || op->kind == cda::OpKind::Clear;
}

void publish_frame(int port, int64_t start, const cda::PublishFrame& frame) {
  static bool planted = false;
  PublishReceiver& receiver = harness.receivers[port];
  if (frame.port != port) fail("publish " + std::to_string(port) + ": header port " +
                               std::to_string(frame.port));

  for (cda::Delta delta : frame.deltas) {
    if (harness.plant == "delta_quantity" && harness.deltas_published == 20) delta.quantity++;
    if (harness.plant == "publish_order" && harness.deltas_published == 50 &&
        receiver.trace.size() > 1)
      std::swap(receiver.trace[0], receiver.trace[1]);
    if (receiver.trace.empty()) {
      fail("publish " + std::to_string(port) + ": delta on the wire that never " +
           "entered the publish FIFO: " + cda::to_string(delta));
      continue;
    }
    TracePublish traced = receiver.trace.front();
    receiver.trace.pop_front();
    if (!same_wire(delta, traced.delta)) {
      fail("publish " + std::to_string(port) + ": wire delta " + cda::to_string(delta) +
           " differs from the FIFO write " + cda::to_string(traced.delta));
    }

    // A moved instrument may finish on its old port until its first delta on
    // the new port, which is the CLEAR of a refresh when the port changed.
    int owner = harness.port_table[delta.instrument];

    // The old port closes a moved instrument with a CLEAR of each side that no
    // op read (specification 7.5). The new port's refresh rebuilds the book,
    // so these two deltas are kept from the conflation check. The pair can
    // leave before the bridge has answered the table write.
    bool settled_elsewhere = owner >= 0 && owner != port && !harness.port_moving[delta.instrument];
    if (delta.kind == cda::DeltaKind::Clear && !settled_elsewhere &&
        !read_by_op(traced.tag, delta)) {
      harness.deltas_published++;
      continue;
    }

    if (owner == port && harness.port_moving[delta.instrument]) {
      harness.port_moving[delta.instrument] = false;
      if (harness.port_refresh_due[delta.instrument] && delta.kind != cda::DeltaKind::Clear)
        fail("publish " + std::to_string(port) + ": instrument " +
             std::to_string(delta.instrument) + " moved without a refresh");
    }
    if (owner >= 0 && owner != port && !harness.port_moving[delta.instrument]) {
      fail("publish " + std::to_string(port) + ": instrument " +
           std::to_string(delta.instrument) + " belongs to the other port");
    }

    harness.deltas_published++;
    if (harness.verbose)
      note("wire " + std::to_string(port) + " tag " + std::to_string(traced.tag) + " " +
           cda::to_string(delta));
    if (harness.plant == "book_level" && !planted && harness.deltas_published > 1000 &&
        delta.kind == cda::DeltaKind::Level && delta.quantity > 0) {
      planted = true;
      continue;
    }
    harness.checker.publish(delta, traced.tag);
    forward_checker_errors();

    latency_delta(port, start, traced, delta);
  }
}

// ============================================================================
// Domain resets
// ============================================================================

void domain_reset(int64_t now, int domain, bool level) {
  if (domain < 0 || domain > DOMAIN_HOST) return;
  if (!released[domain]) {
    if (!level && now >= harness.reset_until) released[domain] = true;
    return;
  }
  note(std::string("domain ") + std::to_string(domain) + (level ? " enters" : " leaves") +
       " reset");
  if (domain < cda::NUM_VENUES) {
    FeedTransmitter& transmitter = harness.transmitters[domain];
    transmitter.in_reset = level;
    if (level) {
      // The reset clears the port's counters, so a cut frame before it no
      // longer counts
      transmitter.cut = transmitter.current.has_value();
      harness.ports[domain].reset();
      harness.counters_uncertain[domain] = harness.clocks[domain].stopped;
      venue_fault_now(domain);
    } else {
      // A frame on the line at the release reaches the port without its
      // preamble. Its outcome is open only when the release falls within a
      // few bytes of the SFD or of the frame's end, so only then are the
      // port's counters left uncompared.
      if (transmitter.current) {
        size_t left = transmitter.current->bytes.size() - transmitter.position;
        transmitter.cut = true;
        if (transmitter.position < 12 || left < 6) {
          note("feed port " + std::to_string(domain) + " released " +
               std::to_string(transmitter.position) + " bytes into a frame");
          harness.counters_uncertain[domain] = true;
        }
      }

      // Next frame in the first cycle after the reset
      transmitter.gap = 0;
    }
    return;
  }

  switch (domain) {
    // The publish FIFOs empty when either of their sides is reset
    case DOMAIN_ENG:
      harness.engine_in_reset = level;
      if (level) harness.engine_reset_enter = now;
      else       harness.engine_reset_exit  = now;
      for (auto& receiver : harness.receivers) {
        receiver.trace_blocked = level;
        if (level) receiver.trace.clear();
      }
      if (level) {
        for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
        harness.expected_corrects.clear();
      } else {
        // A second reset before any op, such as a board reset while the
        // CLEAR sweep of a lost lock still waits for the SRAM zero sweep,
        // finds the ladders already empty and the next epoch still unused
        if (tags.started && !tags.restarted) {
          harness.ladders.reset(tags.last + EPOCH_STEP);
          tags.restarted = true;
        } else if (tags.restarted) {
          note("clk_eng reset again with no op since its last reset");
        }
        std::fill(harness.port_table.begin(), harness.port_table.end(), -1);
      }
      break;
    // Requests lost in an SRAM reset leave the words behind the model until
    // the CLEAR sweep has passed every ladder, so CORRECT ops are taken as
    // they come until then.
    case DOMAIN_SRAM:
      if (level) {
        for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
        harness.expected_corrects.clear();
        harness.clears_pending = cda::NUM_INSTRUMENTS * 2;
      }
      break;
    case DOMAIN_TX:
      for (int port = 0; port < cda::NUM_PUBLISH; port++) {
        PublishReceiver& receiver = harness.receivers[port];
        receiver.in_reset = level;
        if (level) {
          receiver.trace.clear();
          receiver.excuse_frame = receiver.in_frame;
        } else {
          // The address registers live in clk_tx, so they are written again
          harness.decoders[port] = cda::PublishDecoder(port);
          harness.plain_decoders[port].reset();
          harness.addresses_from[port] = INT64_MAX;
        }
      }
      break;
    case DOMAIN_HOST:
      if (level) {
        for (int venue = 0; venue < cda::NUM_VENUES; venue++) venue_fault_now(venue);
      }
      break;
    default:
      break;
  }
}

// ============================================================================
// End of scenario
// ============================================================================

void venue_summary() {
  note("SRAM pins saw " + std::to_string(harness.sram_reads) + " reads and " +
       std::to_string(harness.sram_writes) + " writes, " + std::to_string(harness.ops_seen) +
       " ops passed the merge");
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    const VenueTrack& track = harness.venues[venue];
    std::ostringstream text;
    text << "venue " << venue << ": " << track.entries.size() << " FIFO entries expected, "
         << track.applied << " applied, next entry " << track.cursor;
    if (track.cursor < track.entries.size())
      text << " (" << cda::to_string(track.entries[track.cursor].entry) << ")";
    if (track.dropping) text << ", dropping from entry " << track.drop_from;
    note(text.str());
  }
}

void final_checks() {
  // Records never applied
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    VenueTrack& track = harness.venues[venue];
    for (size_t i = track.cursor; i < track.entries.size(); i++) {
      if (skip_allowed(venue, track, i)) continue;
      fail("merge: venue " + std::to_string(venue) + " record " +
           cda::to_string(track.entries[i].entry) + " never reached an engine");
      break;
    }
  }

  if (harness.clears_pending > 0)
    fail("SRAM reset: " + std::to_string(harness.clears_pending) + " ladders never cleared");

  for (const auto& correct : harness.expected_corrects)
    fail("merge: expected CORRECT never seen: " + op_text(correct));

  for (int port = 0; port < cda::NUM_PUBLISH; port++) {
    if (!harness.receivers[port].trace.empty())
      fail("publish " + std::to_string(port) + ": " +
           std::to_string(harness.receivers[port].trace.size()) +
           " deltas entered the FIFO and never left");
  }

  // Conflation and the rebuilt book
  if (tags.started) harness.checker.finish(tags.last);
  forward_checker_errors();

  for (int instrument = 0; instrument < cda::NUM_INSTRUMENTS; instrument++) {
    for (int side = 0; side < 2; side++) {
      cda::SideView model = cda::view_of(harness.ladders.top_ten(instrument, side));
      const cda::SideView& consumer = harness.checker.book().side(instrument, side);
      if (model == consumer) continue;
      {
        std::ostringstream text;
        text << "book: instrument " << instrument << (side ? " ask" : " bid")
             << " has " << consumer.size() << " levels on the wire, model top ten "
             << model.size();
        for (const auto& [price, level] : model) {
          auto it = consumer.find(price);
          if (it == consumer.end() || it->second != level) {
            text << ", first difference at price " << price << " model " << level.first;
            if (it != consumer.end()) text << " wire " << it->second.first;
            break;
          }
        }
        fail(text.str());
      }
    }
  }

  // SRAM words of live venues
  uint64_t sram_checked = 0;
  bool planted_word = false;
  for (int venue = 0; venue < cda::NUM_VENUES; venue++) {
    if (harness.venues[venue].dropping) continue;
    for (int instrument = 0; instrument < cda::NUM_INSTRUMENTS; instrument++) {
      for (int side = 0; side < 2; side++) {
        const auto& slots = harness.ladders.slots(instrument, side);
        for (int slot = 0; slot < cda::NUM_SLOTS; slot++) {
          const cda::Level& level = slots[slot].level;
          if (!level.valid || !(level.map >> venue & 1)) continue;
          uint32_t address = cda::Sram::address(venue, instrument, side, slot);
          cda::DecodedWord model = cda::Sram::decode(harness.sram_model.word(address));
          if (harness.plant == "sram_word" && !planted_word &&
              harness.sram_memory[address] == harness.sram_model.word(address)) {
            harness.sram_memory[address] ^= 1;
            planted_word = true;
          }
          cda::DecodedWord pin = cda::Sram::decode(harness.sram_memory[address]);
          sram_checked++;
          if (pin.status == cda::WordStatus::Clean && pin.data == model.data) continue;
          {
            std::ostringstream text;
            text << "SRAM: venue " << venue << " instrument " << instrument << " side "
                 << side << " slot " << slot << " holds " << pin.data << " (status "
                 << static_cast<int>(pin.status) << "), model " << model.data;
            fail(text.str());
          }
        }
      }
    }
  }

  long_final();

  uint64_t applied = 0;
  uint64_t skipped = 0;
  for (const auto& track : harness.venues) {
    applied += track.applied;
    skipped += track.skipped;
  }

  std::ostringstream summary;
  summary << "frames " << harness.frames_sent << ", records " << harness.records_sent
          << " (" << applied << " applied, " << skipped << " dropped as allowed)"
          << ", SRAM reads " << harness.sram_reads << " and writes " << harness.sram_writes
          << ", ops " << harness.ops_seen << ", publish frames " << harness.receivers[0].frames
          << " and " << harness.receivers[1].frames << ", deltas " << harness.deltas_published
          << ", SRAM words checked " << sram_checked << ", refreshes "
          << harness.checker.refreshes() << ", replaced " << harness.checker.replaced();
  note(summary.str());
}

}  // namespace tb
