// ============================================================================
// tb_harness.hpp
// Shared state of the top-level testbench harness
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "cda_model.hpp"

namespace tb {

constexpr int64_t PS_PER_NS = 1000;
constexpr int64_t PS_PER_US = 1000000;

constexpr int NUM_CLOCKS       = 8;
constexpr int CLOCK_OSCILLATOR = 6;
constexpr int CLOCK_BRIDGE     = 7;

constexpr int DOMAIN_ENG  = 6;
constexpr int DOMAIN_SRAM = 7;
constexpr int DOMAIN_TX   = 8;
constexpr int DOMAIN_HOST = 9;

// ============================================================================
// Failures
// ============================================================================

void fail(const std::string& message);
void note(const std::string& message);
int64_t now_ps();
std::string time_text(int64_t time);

// ============================================================================
// Clocks
// ============================================================================

struct Clock {
  double  nominal_half_ps = 4000.0;
  double  ppm             = 0.0;
  double  ramp_target     = 0.0;
  double  ramp_rate       = 0.0;     // ppm per ps
  int64_t ramp_end        = 0;
  double  ideal_edge      = 0.0;
  int64_t emitted_edge    = 0;
  bool    stopped         = false;
  bool    restart         = false;

  int half_period(int64_t now);
};

// ============================================================================
// Feed side
// ============================================================================

struct SentFrame {
  cda::Bytes bytes;                      // preamble, SFD, frame, FCS
  cda::Bytes frame;                      // destination MAC to FCS
  bool       line_error = false;
  int64_t    not_before = 0;             // pacing within the feed contract
};

struct FeedTransmitter {
  std::deque<SentFrame> queue;
  std::optional<SentFrame> current;
  size_t  position  = 0;
  int     idle      = 12;
  int     gap       = 12;                // idle bytes before the next frame
  bool    link_up   = true;
  bool    in_reset  = false;             // the port's receive domain
  bool    cut       = false;             // current frame began before a reset
  int64_t frame_start = 0;               // first byte of the current frame
};

// One expected FIFO entry of a venue
struct ExpectedEntry {
  cda::FeedEntry entry;
  int64_t        last_byte = 0;
};

struct VenueTrack {
  std::vector<ExpectedEntry> entries;
  size_t   cursor    = 0;                // next entry not yet matched
  bool     dropping  = true;             // venue may lose records
  size_t   drop_from = 0;
  uint64_t skipped   = 0;
  uint64_t applied   = 0;
};

// Feed handler that keeps its own quantities, so old_qty is consistent
struct FeedHandler {
  uint32_t                     next_seq = 1;
  std::map<uint64_t, uint32_t> held;     // key instrument, side, raw price
  std::vector<cda::FeedRecord> pending;
  cda::FeedFaults              next_faults;
  bool                         next_line_error = false;
  int64_t                      paced_until     = 0;
};

struct Stream {
  uint32_t venue_mask       = 0x3f;
  int      first_instrument = 0;
  int      last_instrument  = 511;
  int      side_mode        = 2;         // 0 bid, 1 ask, 2 both
  double   rate_per_us      = 1.0;       // records per venue
  int      per_frame        = 8;
  bool     stagger          = false;     // venues spread over one frame period
  uint64_t remaining        = 0;         // per venue
  int      depth            = 16;        // price levels per side
  int      depth_from       = 0;
  int      delete_percent   = 25;
  uint32_t max_quantity     = 1000;
  std::vector<int64_t>  next_frame;
  std::vector<uint64_t> left;
};

// ============================================================================
// Bridge host
// ============================================================================

struct BridgeCommand {
  std::vector<uint8_t> bytes;
  uint8_t  response_code = 0;
  int      words         = 0;            // data words in the response
  std::string text;
  std::optional<uint32_t> expect_value;
  uint32_t expect_mask   = 0xffffffff;
  int      expect_status = 0;
  std::vector<uint32_t> result;
  int      status        = -1;
  std::function<void(const BridgeCommand&)> done;
};

struct BridgeHost {
  std::deque<uint8_t>       out;
  std::deque<BridgeCommand> waiting;
  std::vector<uint8_t>      response;
  bool rxf_n         = true;
  bool txe_n         = true;
  int  stall_percent = 5;
};

// ============================================================================
// Publish side
// ============================================================================

struct TracePublish {
  int64_t    time = 0;
  uint64_t   tag  = 0;
  cda::Delta delta;
};

struct PublishReceiver {
  bool       in_frame      = false;
  int64_t    frame_start   = 0;
  cda::Bytes bytes;
  bool       line_error    = false;
  int        idle          = 100;
  std::deque<TracePublish> trace;        // FIFO writes not yet seen on the wire
  bool       in_reset      = false;
  bool       trace_blocked = false;
  bool       excuse_frame  = false;
  int64_t    last_activity = 0;
  uint64_t   frames        = 0;
};

// ============================================================================
// Harness
// ============================================================================

struct Harness {
  std::mt19937_64 random{1};
  std::string plant;                     // deliberate fault, shows a check can fail
  bool        verbose     = false;       // print every op and every wire delta
  bool        long_mode   = false;
  int64_t     time_limit  = 2000 * PS_PER_US;
  bool        finished    = false;
  int64_t     reset_until = 2 * PS_PER_US;

  std::vector<Clock> clocks;

  // Feeds
  std::vector<FeedTransmitter>  transmitters;
  std::vector<cda::FeedPort>    ports;
  std::vector<FeedHandler>      handlers;
  std::vector<VenueTrack>       venues;
  std::vector<Stream>           streams;
  std::vector<cda::FeedAddress> feed_addresses;
  std::vector<bool> counters_uncertain = std::vector<bool>(cda::NUM_VENUES, false);

  // SRAM pins
  std::vector<uint64_t> sram_memory;
  uint64_t sram_reads      = 0;
  uint64_t sram_writes     = 0;
  uint64_t sram_violations = 0;

  // Bridge
  BridgeHost bridge;

  // Publish
  std::vector<PublishReceiver>     receivers;
  std::vector<cda::PublishDecoder> decoders;
  std::vector<cda::PublishDecoder> plain_decoders;   // never given the addresses
  std::vector<int64_t>             addresses_from;   // frames from here on are checked
  std::vector<cda::PublishAddress> publish_addresses;
  std::vector<int>                 port_table;       // -1 while unknown
  std::vector<bool>                port_moving;      // old port allowed until the new one starts
  std::vector<bool>                port_refresh_due; // a known port changed

  // Model
  cda::CostTable         costs;
  cda::Ladders           ladders;
  cda::Sram              sram_model;
  cda::ConflationChecker checker{ladders};
  bool     engine_in_reset = false;
  int64_t  engine_reset_enter = INT64_MIN;
  int64_t  engine_reset_exit  = INT64_MIN;
  int      clears_pending  = 0;          // CLEAR ops owed after an SRAM reset
  uint64_t unsure_corrects = 0;          // CORRECT ops the model found unsure
  uint64_t ops_seen        = 0;
  int64_t  last_op_time    = 0;
  std::deque<cda::EngineOp>   expected_corrects;

  // Fairness
  bool fairness_check = true;

  // Latency
  double latency_limit_ns      = 0.0;
  double latency_p999_limit_ns = 0.0;

  // Purge timing, from the fault to the last byte of the last refresh
  struct PurgeWatch {
    int         venue        = 0;
    std::string kind         = "host";
    bool        started      = true;     // fault_time known
    int64_t     fault_time   = 0;
    std::map<int, uint64_t> needed;      // instrument * 2 + side to tag
    int64_t     first_purge  = 0;
    int64_t     last_refresh = 0;
    uint64_t    refreshed    = 0;
    bool        sweep_seen   = false;
    double      limit_us     = 1000.0;
  };
  std::vector<PurgeWatch> purges;

  // Counts for the summary
  uint64_t frames_sent      = 0;
  uint64_t records_sent     = 0;
  uint64_t deltas_published = 0;
  uint64_t checks_failed    = 0;
};

extern Harness harness;

// Pin models
void feed_queue_frame(int port, const cda::FeedFrame& frame,
                      const cda::FeedFaults& faults, bool line_error,
                      int64_t not_before = 0);
void feed_frame_done(int port, SentFrame& frame, int64_t now);
bool feeds_idle();
bool publish_idle(int64_t quiet_ps);
void bridge_send(BridgeCommand command);
bool bridge_idle();

// Checks on the traces
void trace_op(int64_t now, const cda::EngineOp& op, uint16_t seq16, uint32_t record_seq);
void trace_publish(int64_t now, int port, uint16_t seq16, const cda::Delta& delta);
uint64_t tag_of(uint16_t seq16);
void publish_frame(int port, int64_t start, const cda::PublishFrame& frame);
void domain_reset(int64_t now, int domain, bool level);
void venue_fault_now(int venue);
bool purge_words_read(const cda::EngineOp& op, cda::PurgeRead& read);
void sweep_report();
void final_checks();
void venue_summary();

// Scenario
bool scenario_load(const std::string& path);
bool scenario_step(int64_t now);
std::string scenario_summary();

// Long runs: traffic model, latency records and purge timing
enum class LongVerb { NotMine, Done, Wait, Error };
const std::pair<size_t, size_t>* long_word_range(const std::string& verb);
LongVerb long_execute(const std::vector<std::string>& words, int64_t now, std::string& error);
bool long_wait_done(const std::vector<std::string>& words, int64_t now, std::string& error);
void traffic_step(int64_t now);
bool traffic_idle();
void long_gap_seen(int port, int64_t now);
void latency_op(uint64_t tag, const cda::EngineOp& op, uint32_t record_seq, int64_t feed,
                int64_t now, size_t deltas);
void latency_delta(int port, int64_t start, const TracePublish& traced, const cda::Delta& delta);
void latency_clear();
void purge_op_seen(int venue, int64_t now);
void long_final();

}  // namespace tb
