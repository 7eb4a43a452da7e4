// ============================================================================
// delta_bench.hpp
// Delta unit testbench: surroundings, models and checks
// ============================================================================

#pragma once

#include "delta_pins.hpp"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

// ============================================================================
// Ladder model
// ============================================================================

struct Level {
  uint32_t price    = 0;
  int32_t  quantity = 0;
  uint8_t  map      = 0;
};

struct ViewLevel {
  uint32_t price    = 0;
  uint32_t quantity = 0;
  uint8_t  map      = 0;
  bool operator==(const ViewLevel &other) const {
    return price == other.price && quantity == other.quantity && map == other.map;
  }
};

// Consumer view of a top ten: levels with a published quantity above 0,
// ascending price
using View = std::vector<ViewLevel>;

std::string text(const View &view);

struct SideLadder {
  std::vector<Level> levels;                       // best first
  std::vector<std::pair<uint64_t, View>> history;  // view from that merge number on
};

// ============================================================================
// Ops as the merge numbers them
// ============================================================================

struct Op {
  uint64_t seq        = 0;
  uint8_t  kind       = OP_FENCE;
  uint8_t  side       = 0;
  uint8_t  origin     = 0;
  uint16_t instrument = 0;
  bool     changed    = false;
  bool     negative   = false;
  bool     accepted   = false;
  bool     refreshed  = false;
  bool     counted    = false;
  int      published  = 0;
  int      group      = -1;
  uint64_t issue_cycle  = 0;
  uint64_t accept_cycle = 0;
  uint64_t release_cycle = 0;           // its last beat, at one beat a cycle
  std::vector<uint64_t> accepted_at;
  std::vector<Beat>     beats;
  std::vector<PubDelta> deltas;    // UPDATE, CORRECT
  std::vector<PubDelta> refresh;   // PURGE, READ, CLEAR: this side of a refresh
};

// One instrument's PURGE pairs of one sweep step
struct SweepGroup {
  uint16_t instrument = 0;
  uint8_t  venues     = 0;
  uint64_t last_seq   = 0;       // bid op of the PURGE_LAST pair
  bool     changed    = false;
};

// ============================================================================
// Checks
// ============================================================================

enum Check {
  CHECK_BOOK, CHECK_ORDER, CHECK_STALL, CHECK_RATE, CHECK_LIVE, CHECK_REFRESH,
  CHECK_CONTIGUOUS, CHECK_MADE, CHECK_ONE_REFRESH, CHECK_EARLY, CHECK_MOVE,
  CHECK_PORT, CHECK_ROOM, CHECK_FILL, CHECK_TRACE, CHECK_FORMAT, CHECK_HOST,
  CHECK_COUNTER, CHECK_QUIET, CHECK_SCENARIO, CHECK_COUNT
};

const char *check_name(int check);

enum Handoff { HANDOFF_LIVE, HANDOFF_REFRESH, HANDOFF_MOVE, HANDOFF_OTHER };

// ============================================================================
// Testbench
// ============================================================================

struct Traffic {
  double rate          = 0.0;    // ops per cycle
  std::vector<int> pool;         // instruments, empty for all
  int    hot           = -1;
  double hot_share     = 0.0;
  int    hot_side      = -1;     // -1 for both
  double top_share     = 0.85;
  double correct_share = 0.02;
  double fence_share   = 0.005;
  double host_share    = 0.0;
  bool   quiet_below   = false;  // changes below rank 9 only, so no deltas
};

class Bench {
 public:
  Bench(const std::string &scenario, uint64_t seed, const std::string &plant,
        int traced = -1);
  ~Bench();

  // ==========================================================================
  // Stepping
  // ==========================================================================

  void step();
  void run(uint64_t cycles);
  bool run_until(const std::function<bool()> &done, uint64_t limit, const std::string &what);
  void engine_reset(int cycles = 16);
  void tx_reset(int port, int cycles);
  void clear_sweep();
  void quiet(uint64_t limit = 600000);
  void finish();

  // ==========================================================================
  // Surroundings
  // ==========================================================================

  void populate(const std::vector<int> &instruments, int levels);
  void move(int instrument, int port);
  bool moving(int instrument) const { return moves_[instrument].active; }
  void start_sweep(int venue);
  bool sweep_running() const { return sweep_.active || sweep_.clearing; }

  // Ops queued for the merge, numbered when issued. Action -1 is random,
  // 0 change, 1 insert, 2 delete, 3 no change (an empty completion).
  void issue_update(int instrument, int side, int action = -1, int rank = -1);
  void issue_correct(int instrument, int side, bool negative);
  void issue_host_read(int instrument, int side);
  void issue_fence(int side);
  bool issued_all() const { return merge_queue_.empty(); }
  bool     engines_idle() const;
  int      level_count(int instrument, int side) const;

  // ==========================================================================
  // Checks and figures
  // ==========================================================================

  void fail(int check, const std::string &message);
  void note(const std::string &line);
  int  failures() const;
  int  failures(int check) const { return failures_[check]; }
  uint64_t cycle() const { return cycle_; }
  const Pins &pins() const { return pins_; }
  std::mt19937_64 &random() { return random_; }
  int  port_of(int instrument) const { return table_[instrument]; }
  uint64_t next_seq() const { return next_seq_; }

  // Scenario controls
  Traffic traffic;
  bool   stall[2]          = {false, false};   // publish FIFO refuses
  bool   instant_drain     = false;            // publish FIFO empties at once
  bool   sweep_hold        = false;            // sweep issues no pair
  double refresh_accept    = 0.6;              // probability of refresh_ready
  bool   refresh_hold      = false;            // refresh_ready low
  int    engine_gap_short  = 6;                // engine loop, UPDATE and CORRECT
  int    engine_gap_long   = 12;               // engine loop, READ, PURGE, CLEAR
  int    latency_min       = 4;
  int    latency_max       = 14;
  double purge_change      = 0.7;              // share of PURGE ops that change a side
  double early_change      = 0.3;
  uint32_t high_water      = 40;

  // Observations for scenarios
  struct PortCounts {
    uint64_t live = 0, refresh = 0, move_clears = 0, refreshes = 0;
    uint64_t handoffs = 0, fill_over = 0;
    uint64_t last_live_latency = 0;
  };
  PortCounts counts[2];
  std::vector<uint64_t> refresh_starts[INSTRUMENTS];   // cycle each refresh started
  std::vector<uint64_t> refresh_seqs[INSTRUMENTS];     // bid merge number of each
  uint64_t requests = 0;
  uint64_t requests_of[INSTRUMENTS] = {};
  uint64_t negative_beats = 0, negative_published = 0;
  uint64_t live_sent = 0;
  uint64_t beats_accepted = 0;
  uint64_t sweep_end_cycle = 0;
  std::vector<SweepGroup> groups;
  std::function<void(int port, const PubDelta &, int what)> on_handoff;

  // Live deltas of one op of an instrument, seen or not
  const Op *op_at(uint64_t seq) const;
  uint64_t refresh_occupancy(int port) const { return occupancy_[port]; }
  uint64_t fifo_count(int port) const { return fifo_[port].count; }
  bool     refresh_in_progress(int port) const { return run_[port].active; }
  int      refresh_instrument(int port) const { return run_[port].instrument; }

 private:
  // ==========================================================================
  // Internal state
  // ==========================================================================

  struct Spec {
    uint8_t kind = OP_UPDATE;
    int     instrument = 0;
    int     side = 0;
    int     action = -1;
    int     rank = -1;
    bool    negative = false;
    uint8_t origin = 0;
  };

  struct Pending {
    size_t   op   = 0;
    size_t   beat = 0;
    uint64_t ready = 0;
  };

  struct Fifo {
    int      count = 0;
    bool     frame = false;
    double   frame_end = 0;
    double   gap_end = 0;
    std::deque<double> removals;
    int      reset_left = 0;
  };

  struct Book {
    std::map<uint32_t, std::pair<uint32_t, uint8_t>> levels;
  };

  struct Track {
    bool     open       = false;
    size_t   open_op    = 0;
    bool     stale      = false;
    uint64_t last_seq   = 0;
    bool     has_last   = false;
    size_t   candidate  = 0;
    int      move_out   = 0;      // 1 waiting for the bid CLEAR, 2 for the ask CLEAR
    bool     first_after_move = false;
    bool     used       = false;
  };

  struct RefreshRun {
    bool     active = false;
    int      instrument = 0;
    std::vector<PubDelta> expect;
    std::vector<uint64_t> seqs;
    size_t   index = 0;
    size_t   bid_op = 0;
  };

  struct SweepState {
    bool     active   = false;
    bool     clearing = false;
    bool     start_pulse = false;
    std::vector<uint8_t> pending;      // venues still to visit, per instrument
    std::vector<int> order;
    size_t   cursor = 0;
    int      remaining = 0;
    std::bitset<INSTRUMENTS> table;
    bool     wait_issue[2] = {false, false};
    size_t   last_op[2] = {0, 0};
    bool     has_last[2] = {false, false};
  };

  struct Move {
    bool active = false;
    int  from = 0, to = 0;
    uint64_t cycle = 0;
    uint64_t old_done = 0;
    bool old_finished = false;
    bool new_started = false;
    bool new_refreshed = false;
  };

  void     drive();
  void     sample();
  void     advance();
  void     issue_spec(const Spec &spec);
  void     issue_pair(uint8_t kind, uint8_t origin, int instrument);
  void     finish_op(Op &op);
  void     accept(int engine);
  void     release_step();
  void     on_accepted(Op &op);
  void     merge_step();
  void     sweep_step();
  void     sweep_order();
  void     traffic_step();
  void     fifo_step(int port);
  void     handoff(int port, const PubDelta &delta, uint16_t seq16);
  int      consume(int port, const PubDelta &delta, uint16_t seq16);
  void     start_refresh(int port, size_t bid_index, const PubDelta &delta);
  void     finish_refresh(int port);
  void     close_group(int port, int instrument);
  void     check_book(int port, int instrument, uint64_t seq, const std::string &what);
  void     apply(int port, const PubDelta &delta);
  size_t   index_of(uint64_t seq) const;
  bool     find(int port, int instrument, uint16_t seq16, size_t &index, std::string &why);
  Op      &new_op(uint8_t kind, int instrument, int side, uint8_t origin);
  void     record(int instrument, int side, uint64_t seq);
  View     view(int instrument, int side) const;
  View     view_at(int instrument, int side, uint64_t seq) const;
  View     book_view(int port, int instrument, int side) const;
  std::vector<Beat> ten_beats(const Op &op, bool changed) const;
  std::vector<PubDelta> refresh_side(int instrument, int side) const;
  void     pair_effects(Op &bid, Op &ask, uint8_t kind, bool change_allowed, double change_share);
  bool     mutate_side(int instrument, int side);
  void     update_levels(Op &op, int action, int rank, bool correct, bool negative);
  uint32_t price_between(int side, const std::vector<Level> &levels, int rank, bool &ok);

  void     trace(int instrument, const std::string &line);

  std::string scenario_;
  int      traced_ = -1;
  std::unique_ptr<Device> device_;
  Pins     pins_;
  uint64_t cycle_ = 0;
  std::mt19937_64 random_;

  // merge and engines
  std::deque<Op> ops_;
  std::vector<std::pair<uint64_t, size_t>> epochs_;
  uint64_t next_seq_ = 0;
  size_t   expected_ = 0;
  size_t   ideal_op_ = 0;
  uint64_t ideal_time_ = 0;
  std::deque<Spec> merge_queue_;
  std::deque<std::pair<uint64_t, int>> refresh_pairs_;   // ready cycle, instrument
  std::deque<Pending> engine_[2];
  uint64_t engine_free_[2] = {0, 0};
  std::deque<Beat> host_expect_;
  double   credit_ = 0;

  // ladders and consumers
  std::vector<SideLadder> ladders_;
  std::vector<Book> books_;                 // [port][instrument][side]
  std::vector<Track> tracks_;               // [port][instrument]
  std::vector<std::vector<uint64_t>> candidates_;   // per instrument, merge numbers
  RefreshRun run_[2];
  bool     lost_refresh_[2] = {false, false};
  std::set<int> moved_;
  Fifo     fifo_[2];
  std::bitset<INSTRUMENTS> table_;
  Move     moves_[INSTRUMENTS];
  int      owner_[INSTRUMENTS];
  bool     outstanding_[INSTRUMENTS] = {};
  std::map<uint64_t, int> required_;        // bid merge number of a pair that must refresh
  int64_t  occupancy_[2] = {0, 0};
  SweepState sweep_;
  bool     table_write_ = false;
  int      table_instrument_ = 0;
  bool     in_reset_ = true;

  int      failures_[CHECK_COUNT] = {};
  int      printed_[CHECK_COUNT] = {};
  uint32_t refresh_count_base_ = 0;
  uint64_t refreshes_seen_ = 0, move_pairs_seen_ = 0;
};
