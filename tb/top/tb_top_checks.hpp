// ============================================================================
// tb_top_checks.hpp
// Reset, crossing and register checks of the top level
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <vector>

#include "tb_harness.hpp"

namespace tb {

constexpr int DOMAIN_BOARD      = 10;
constexpr int NUM_WATCH_DOMAINS = 11;
constexpr int NUM_CHANNELS      = 8;
constexpr int RELEASE_EDGES     = 64;

// ============================================================================
// Release records
// ============================================================================

// What one channel offered and took in the edges after a reset ended. Edge 1
// is the first edge of the watching clock with the reset released.
struct ReleaseChannel {
  int64_t first_edge = INT64_MIN;
  int     offered    = 0;                // first edge with a transfer offered
  int     accepted   = 0;                // first edge with a transfer taken
  bool    offered_at_first = false;
};

struct ReleaseRecord {
  int     count   = 0;                   // releases seen
  int64_t entered = INT64_MIN;
  int64_t left    = INT64_MIN;
  bool    in_reset = false;
  std::array<ReleaseChannel, NUM_CHANNELS> channels{};
};

// ============================================================================
// Counts behind the counter registers
// ============================================================================

// Each count restarts with the reset of the domain that holds its counter
struct EngineCounts {
  uint64_t ops       = 0;
  uint64_t negative  = 0;
  uint64_t refreshes = 0;                // refresh of one side, by its CLEAR
  uint64_t refresh_reads = 0;            // READ pairs of marked instruments
  uint64_t purge_ops = 0;
  uint64_t sweeps    = 0;
  int64_t  last_purge = INT64_MIN;
  int      first_kind = -1;
  uint16_t first_seq  = 0;
  int64_t  first_time = INT64_MIN;
  uint64_t clear_ops  = 0;
  uint32_t depth_drop_base    = 0;
  uint32_t correct_stale_base = 0;
  uint32_t correct_unsure_base = 0;
  std::map<uint16_t, int> op_kind;       // merge number to kind and origin
  std::set<uint16_t>      purge_last;    // bid op of each PURGE_LAST pair
  std::set<uint16_t>      refreshed;     // ops whose refresh left the delta unit
  std::set<uint16_t>      move_clears;
  uint64_t refresh_pairs     = 0;        // two-sided refreshes, by their bid CLEAR
  uint64_t read_refresh_pairs = 0;       // of those, made by a READ_REFRESH pair
};

struct SramCounts {
  uint64_t requests = 0;
  uint64_t early_checked = 0;             // checked updates taken just after the reset
  std::array<uint64_t, 3> offered_kind{};   // at the request FIFO write, by kind
  std::array<uint64_t, 3> taken_kind{};     // by the controller, by kind
  uint32_t mismatch_base      = 0;
  uint32_t corrected_base     = 0;
  uint32_t uncorrectable_base = 0;
  uint32_t purge_base         = 0;
  uint64_t events_base        = 0;
  uint64_t purge_words        = 0;        // purge reads seen on the SRAM bus
  uint64_t purges_read        = 0;        // purges with all 32 words read
};

// Purge taken by the controller, and its next slot to be read on the bus
struct OpenPurge {
  uint32_t base  = 0;
  int      next  = 0;
  int64_t  start = 0;
  std::array<uint64_t, cda::NUM_SLOTS> words{};   // model words as the bus read them
};

struct PurgeWords {
  std::array<uint64_t, cda::NUM_SLOTS> words{};
  int64_t end = 0;
};

// Where a purge sweep waits, from the bus reads and the merge
struct SweepTimes {
  std::vector<double> span_ns;          // first to last word of one read
  std::vector<double> idle_ns;          // last word of a read to the first of the next
  std::vector<double> to_merge_ns;      // last word to the PURGE op at the merge
  int64_t first_word = INT64_MIN;
  int64_t last_word  = INT64_MIN;
  double  reading_ns = 0.0;
};

struct PublishCounts {
  uint64_t frames    = 0;
  uint64_t deltas    = 0;
  uint64_t cut       = 0;                // frames cut short since the reset
};

// ============================================================================
// State
// ============================================================================

struct FirstFrame {
  bool           armed = false;
  cda::FeedFrame frame;
};

struct SramFlip {
  uint32_t address = 0;
  uint64_t mask    = 0;
};

// Clause 22 PHYs on the shared MDC and MDIO, each with 32 registers
struct MdioModel {
  std::map<int, std::array<uint16_t, 32>> phys;
  int      edges       = 0;               // rising edges of the frame so far
  uint64_t bits        = 0;               // sampled bits, first in bit 63 down
  int64_t  frame_start = INT64_MIN;
  int64_t  last_rise   = INT64_MIN;
  int64_t  last_fall   = INT64_MIN;
  bool     read        = false;
  bool     answering   = false;           // a PHY answers this read
  uint16_t answer      = 0;
  uint64_t frames      = 0;
  uint64_t cut_frames  = 0;
  uint64_t last_write  = 0;               // phy << 24 | reg << 16 | data
  uint64_t write_count = 0;
};

struct TopChecks {
  // Forced pins, each held until its time
  int64_t board_until = 0;
  int64_t host_until  = 0;
  int64_t pll_until   = 0;

  std::array<ReleaseRecord, NUM_WATCH_DOMAINS> domains{};
  std::array<int, NUM_WATCH_DOMAINS> domain_requests{};  // DOMAIN_RESET bits not yet seen

  EngineCounts engine;
  SramCounts   sram;
  std::deque<OpenPurge> open_purges;
  std::array<PublishCounts, cda::NUM_PUBLISH> publish{};

  // Access in the first cycle after a port reset
  std::array<FirstFrame, cda::NUM_VENUES> first_frame{};

  // SRAM words to damage once the zero sweep has written them
  std::vector<SramFlip> flips_after_zero;
  uint64_t uncorrectable_events = 0;
  int64_t  last_uncorrectable   = INT64_MIN;
  uint64_t corrected_reads      = 0;

  // Zero sweep after an uncorrectable word, and the model words it has not
  // yet written
  bool     zero_sweep_due  = false;
  uint32_t zero_sweep_next = 0;
  std::vector<uint64_t> words_before_zero;

  // Latest purge read in full on the bus, by the address of slot 0
  std::map<uint32_t, PurgeWords> purge_reads;
  SweepTimes sweep;

  // Requests accepted in the first edges after an SRAM reset, and the bus
  // writes that carried them out
  struct HeldRequest {
    uint32_t address  = 0;
    uint32_t quantity = 0;
    bool     written  = false;
  };
  std::vector<HeldRequest> held_requests;

  // Venue events by kind (state change, enable cleared and set, host fault,
  // markers SNAPSHOT_BEGIN, SNAPSHOT_END, GAP and LIMIT, port_fault) and
  // the state each met, with port_fault seen at the markers
  static constexpr int EVENTS = 10;
  std::array<std::array<std::array<uint64_t, 8>, EVENTS>, cda::NUM_VENUES> venue_events{};
  std::array<uint64_t, cda::NUM_VENUES> marker_with_port_fault{};
  std::map<int, uint64_t> fault_masks;           // host fault pulses by the venues of one cycle

  MdioModel mdio;
  bool      phy_in_reset   = true;

  int      led             = 0;
  int64_t  first_delta     = INT64_MIN;  // first delta offered after a clk_tx reset
  // Refresh being written to each publish FIFO, and the ones still short of
  // their levels when an uncorrectable word was found
  struct OpenRefresh {
    bool     open       = false;
    int      instrument = 0;
    int      side       = 0;
    int      levels     = 0;
    int      expected   = 0;
  };
  std::array<OpenRefresh, cda::NUM_PUBLISH> open_refresh{};
  uint64_t refresh_open_at_uncorrectable = 0;

  uint64_t crossing_errors = 0;
  int      return_peak     = 0;

  // Corner cases seen by the watches of tb_top.sv, by kind: port reset with
  // records in the FIFO, abort inside a PURGE group, PURGE_LAST refresh
  // counted after the settle time, request in flight at a host reset, and
  // request toggle set at a host reset
  static constexpr int CORNERS = 5;
  std::array<uint64_t, CORNERS> corners{};

  // Host reset started by the send of a write to this address
  int64_t reset_on_send = -1;
  int64_t reset_hold_ps = 0;
};

extern TopChecks top;

// Hooks called from the pin models
void top_sram_read(uint32_t address, uint64_t word);
void top_sram_write(uint32_t address, uint64_t word);
void top_publish_frame(int port, int64_t start, bool good, size_t deltas);

}  // namespace tb
