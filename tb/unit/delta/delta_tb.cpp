// ============================================================================
// delta_tb.cpp
// Delta unit testbench scenarios
// ============================================================================

#include "delta_bench.hpp"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

// 5 us at clk_eng
const uint64_t FIVE_US = 469;

double us(uint64_t cycles) { return cycles / 93.75; }

std::string figure(const char *format, double value) {
  char line[64];
  std::snprintf(line, sizeof line, format, value);
  return line;
}

std::vector<int> range(int first, int count) {
  std::vector<int> out;
  for (int k = 0; k < count; k++) out.push_back(first + k);
  return out;
}

// Engine reset, the CLEAR sweep and its refreshes
void boot(Bench &b) {
  b.engine_reset();
  b.clear_sweep();
  b.quiet();
}

// Ops of one instrument with exactly one delta each
void changes(Bench &b, int instrument, int count) {
  for (int k = 0; k < count; k++) b.issue_update(instrument, k & 1, 0, k % TOP);
}

bool wait_accepted(Bench &b, uint64_t limit = 20000) {
  return b.run_until([&] { return b.engines_idle(); }, limit, "ops completed");
}

// ============================================================================
// Random traffic with stalls, moves, a sweep, host READs and CORRECTs
// ============================================================================

void scenario_random(Bench &b, bool soak) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  b.traffic.rate = 0.1;
  b.traffic.host_share = 0.002;
  b.traffic.correct_share = 0.03;
  b.refresh_accept = 0.5;

  uint64_t length = soak ? 2000000 : 160000;
  uint64_t sweep_at = length / 3;
  bool swept = false;
  auto &random = b.random();
  while (b.cycle() < length) {
    uint64_t phase = random() % 3000 + 500;
    int port = random() & 1;
    b.stall[port] = random() % 3 == 0;
    if (!swept && b.cycle() >= sweep_at) {
      b.start_sweep(static_cast<int>(random() % 6));
      swept = true;
    }
    int instrument = random() % INSTRUMENTS;
    if (!b.sweep_running() && !b.moving(instrument) && random() % 4 == 0)
      b.move(instrument, 1 - b.port_of(instrument));
    b.run(phase);
    b.stall[port] = false;
  }
  b.quiet();
  b.finish();
  b.note("live " + std::to_string(b.live_sent) + ", refreshes " +
         std::to_string(b.counts[0].refreshes + b.counts[1].refreshes) + ", requests " +
         std::to_string(b.requests) + ", marks " + std::to_string(b.pins().mark_count));
}

// ============================================================================
// Rates: order restore and port service
// ============================================================================

void scenario_rates(Bench &b) {
  boot(b);
  std::vector<int> pool = range(0, 128);
  b.populate(pool, 12);

  // Order restore: beats back to back from both engines
  b.engine_gap_short = 0;
  b.engine_gap_long = 0;
  b.latency_min = 1;
  b.latency_max = 1;
  b.instant_drain = true;
  uint64_t beats_before = b.beats_accepted;
  uint64_t start = 0, end = 0;
  auto &random = b.random();
  for (int k = 0; k < 3000; k++) {
    int instrument = pool[random() % pool.size()];
    int side = random() & 1;
    if (k % 50 == 0) b.issue_host_read(instrument, side);
    else if (k % 3 == 0) b.issue_update(instrument, side, 3);
    else b.issue_update(instrument, side, 0, random() % TOP);
  }
  uint64_t last_count = b.beats_accepted;
  while (!b.engines_idle() && b.cycle() < 2000000) {
    b.step();
    if (b.beats_accepted != last_count) {
      if (start == 0) start = b.cycle();
      end = b.cycle();
      last_count = b.beats_accepted;
    }
  }
  uint64_t beats = b.beats_accepted - beats_before;
  uint64_t cycles = end - start + 1;
  b.note("order restore: " + std::to_string(beats) + " beats in " + std::to_string(cycles) +
         " cycles" + figure(" (%.3f a cycle)", double(beats) / cycles));
  if (beats + 2 < cycles)
    b.fail(CHECK_RATE, "order restore took " + std::to_string(cycles) + " cycles for " +
                           std::to_string(beats) + " beats");
  b.quiet();

  // Live queues filled behind a stalled publish side, then released
  b.engine_gap_short = 6;
  b.engine_gap_long = 12;
  b.latency_min = 4;
  b.latency_max = 14;
  b.instant_drain = false;
  b.stall[0] = b.stall[1] = true;
  uint64_t from = b.next_seq();
  for (int k = 0; k < 600; k++) {
    int instrument = pool[random() % pool.size()];
    b.issue_update(instrument, random() & 1, 0, random() % TOP);
  }
  wait_accepted(b);
  uint64_t queued[2] = {0, 0};
  for (uint64_t seq = from; seq < b.next_seq(); seq++) {
    const Op *op = b.op_at(seq);
    if (op) queued[b.port_of(op->instrument)] += op->deltas.size();
  }
  uint64_t sent_before[2] = {b.counts[0].live, b.counts[1].live};
  b.instant_drain = true;
  b.stall[0] = b.stall[1] = false;
  uint64_t released = b.cycle();
  uint64_t gap[2] = {0, 0}, worst[2] = {0, 0};
  const uint64_t limit = 4;
  auto left = [&](int p) { return b.counts[p].live - sent_before[p] < queued[p]; };
  while ((left(0) || left(1)) && b.cycle() < released + 20000) {
    bool waiting[2] = {left(0), left(1)};
    b.step();
    for (int p = 0; p < 2; p++) {
      gap[p] = b.pins().pub_valid[p] ? 0 : gap[p] + 1;
      if (waiting[p] && b.cycle() > released + 8) worst[p] = std::max(worst[p], gap[p]);
    }
  }
  for (int p = 0; p < 2; p++) {
    b.note("live service port " + std::to_string(p) + ": " + std::to_string(queued[p]) +
           " deltas, longest gap " + std::to_string(worst[p]) + " cycles");
    if (left(p))
      b.fail(CHECK_RATE, "live queue of port " + std::to_string(p) + " not emptied");
  }
  b.quiet();

  // Refresh queues filled by a sweep behind a stalled publish side, then
  // released with the sweep held, so that no completion competes
  b.instant_drain = false;
  b.purge_change = 1.0;
  b.stall[0] = b.stall[1] = true;
  b.start_sweep(0);
  b.run(6000);
  b.sweep_hold = true;
  wait_accepted(b);
  b.run(100);
  uint64_t filled[2] = {b.refresh_occupancy(0), b.refresh_occupancy(1)};
  b.instant_drain = true;
  b.stall[0] = b.stall[1] = false;
  released = b.cycle();
  gap[0] = gap[1] = 0;
  uint64_t worst_refresh[2] = {0, 0};
  while ((b.refresh_occupancy(0) > 0 || b.refresh_occupancy(1) > 0) && b.cycle() < released + 20000) {
    bool waiting[2] = {b.refresh_occupancy(0) > 0, b.refresh_occupancy(1) > 0};
    b.step();
    for (int p = 0; p < 2; p++) {
      gap[p] = b.pins().pub_valid[p] ? 0 : gap[p] + 1;
      if (waiting[p] && b.cycle() > released + 8) worst_refresh[p] = std::max(worst_refresh[p], gap[p]);
    }
  }
  b.sweep_hold = false;
  b.run_until([&] { return !b.sweep_running(); }, 400000, "end of the sweep");
  for (int p = 0; p < 2; p++)
    b.note("refresh service port " + std::to_string(p) + ": " + std::to_string(filled[p]) +
           " refresh deltas queued at release, longest gap " + std::to_string(worst_refresh[p]) +
           " cycles while refreshes were queued");
  for (int p = 0; p < 2; p++) {
    if (worst[p] >= limit)
      b.fail(CHECK_RATE, "port " + std::to_string(p) + " left " + std::to_string(worst[p]) +
                             " cycles between live deltas with its queue holding deltas");
    if (worst_refresh[p] >= limit)
      b.fail(CHECK_RATE, "port " + std::to_string(p) + " left " + std::to_string(worst_refresh[p]) +
                             " cycles between refresh deltas with its queue holding deltas");
  }
  b.instant_drain = false;
  b.quiet();
  b.finish();
}

// ============================================================================
// Skip number past half a wrap, and an engine reset with marked instruments
// ============================================================================

// Behind a stalled publish side, 30 deltas of another instrument and then 40
// of this one mark it (queue above HIGH_WATER, 22 of its own queued)
void mark_by_queue(Bench &b, int instrument, int port) {
  b.stall[port] = true;
  for (int other = 50; other < 64; other++)
    if (b.port_of(other) == port && other != instrument) {
      changes(b, other, 30);
      break;
    }
  changes(b, instrument, 40);
  wait_accepted(b);
}

void scenario_wrap(Bench &b) {
  boot(b);
  b.populate(range(0, 64), 12);
  const int marked = 10;
  uint64_t first_request = b.requests_of[marked];
  size_t refreshes = b.refresh_starts[marked].size();

  mark_by_queue(b, marked, 0);
  b.run_until([&] { return b.requests_of[marked] > first_request; }, 20000, "refresh request");
  b.run(300);
  b.stall[0] = false;
  b.run_until([&] { return b.refresh_starts[marked].size() > refreshes; }, 40000,
              "refresh of the marked instrument");
  uint64_t skip = b.refresh_seqs[marked].empty() ? 0 : b.refresh_seqs[marked].back();

  // More than half a wrap of merge numbers on other instruments, and more
  // than half a wrap of a 14-bit queue position on each port
  b.populate(range(100, 300), 12);
  b.engine_gap_short = 1;
  b.latency_min = 1;
  b.latency_max = 3;
  b.instant_drain = true;
  b.traffic.rate = 0.9;
  b.traffic.pool = range(100, 300);
  b.traffic.top_share = 0.6;
  b.traffic.fence_share = 0;
  b.traffic.correct_share = 0;
  uint64_t live_before[2] = {b.counts[0].live, b.counts[1].live};
  b.run_until([&] { return b.next_seq() > skip + 40000; }, 400000, "40,000 ops");
  b.traffic.rate = 0;
  wait_accepted(b);
  b.quiet();
  b.instant_drain = false;
  b.note("live deltas of other instruments during the wrap: port 0 " +
         std::to_string(b.counts[0].live - live_before[0]) + ", port 1 " +
         std::to_string(b.counts[1].live - live_before[1]));
  b.engine_gap_short = 6;
  b.latency_min = 4;
  b.latency_max = 14;

  // Live deltas of the marked instrument must all go out
  uint64_t from = b.next_seq();
  changes(b, marked, 20);
  b.quiet();
  uint64_t expected = 0, seen = 0;
  for (uint64_t seq = from; seq < b.next_seq(); seq++) {
    const Op *op = b.op_at(seq);
    if (!op || op->instrument != marked || op->deltas.empty()) continue;
    expected += op->deltas.size();
    seen += op->published;
  }
  b.note("skip number " + std::to_string(skip) + ", live deltas after the wrap: " +
         std::to_string(seen) + " of " + std::to_string(expected) + " published");
  if (seen != expected || expected == 0)
    b.fail(CHECK_LIVE, "instrument " + std::to_string(marked) + ": " +
                           std::to_string(expected - seen) + " live deltas after half a wrap not published");
  b.finish();
}

void scenario_reset(Bench &b) {
  boot(b);
  b.populate(range(0, 64), 12);

  // Merge numbers well above the ones the CLEAR sweep will use
  b.traffic.rate = 0.5;
  b.traffic.pool = range(100, 400);
  b.traffic.quiet_below = true;
  b.run(8000);
  b.traffic.rate = 0;
  b.traffic.quiet_below = false;
  wait_accepted(b);

  // Refresh queued with skip numbers set
  const int queued[2] = {12, 13};
  for (int p = 0; p < 2; p++) mark_by_queue(b, queued[p], p);
  b.run_until([&] { return b.requests_of[12] && b.requests_of[13]; }, 20000, "refresh requests");
  b.run(200);

  // Marked, requests held
  b.refresh_hold = true;
  const int held[2] = {10, 11};
  for (int p = 0; p < 2; p++) mark_by_queue(b, held[p], p);
  b.run(500);

  // And every instrument marked by a sweep that the reset aborts
  b.start_sweep(2);
  b.run(300);
  uint64_t old_seq = b.next_seq();
  b.note("engine reset at merge number " + std::to_string(old_seq & 0xFFFF));
  b.refresh_hold = false;
  b.engine_reset();
  b.stall[0] = b.stall[1] = false;
  b.clear_sweep();
  b.quiet();
  b.populate(range(0, 64), 12);

  uint64_t from = b.next_seq();
  for (int k = 0; k < 2; k++) {
    changes(b, queued[k], 5);
    changes(b, held[k], 5);
  }
  for (int i = 20; i < 40; i++) changes(b, i, 2);
  b.quiet();
  uint64_t expected = 0, seen = 0;
  for (uint64_t seq = from; seq < b.next_seq(); seq++) {
    const Op *op = b.op_at(seq);
    if (!op || op->deltas.empty()) continue;
    expected += op->deltas.size();
    seen += op->published;
  }
  b.note("live deltas after the reset (merge numbers from " + std::to_string(from & 0xFFFF) +
         "): " + std::to_string(seen) + " of " + std::to_string(expected) + " published");
  if (seen != expected)
    b.fail(CHECK_LIVE, std::to_string(expected - seen) + " live deltas dropped after the engine reset");
  b.finish();
}

// ============================================================================
// Sweep at full load with a 60/40 split
// ============================================================================

void scenario_split(Bench &b, bool soak) {
  boot(b);
  for (int i = 0; i < INSTRUMENTS; i++) {
    int port = i % 5 < 3 ? 0 : 1;
    if (b.port_of(i) != port) b.move(i, port);
  }
  b.quiet();
  b.populate(range(0, INSTRUMENTS), 12);
  int heavy = 0;
  int count0 = 0;
  for (int i = 0; i < INSTRUMENTS; i++) count0 += b.port_of(i) == 0;
  b.note("split " + std::to_string(count0) + " / " + std::to_string(INSTRUMENTS - count0) +
         " instruments");

  // 12 M ops/s at 93.75 MHz
  b.traffic.rate = 0.128;
  b.traffic.correct_share = 0.01;
  b.refresh_accept = 1.0;
  b.run(20000);

  uint64_t sweep_start = b.cycle();
  uint64_t marks_before = b.pins().mark_count;
  b.start_sweep(0);
  b.run_until([&] { return !b.sweep_running(); }, 2000000, "end of the sweep");
  uint64_t sweep_end = b.cycle();
  b.note("sweep of 512 instruments: " + std::to_string(sweep_end - sweep_start) + " cycles" +
         figure(" (%.0f us)", us(sweep_end - sweep_start)));

  // Back to live service: a window of 8,192 cycles in which live deltas are
  // at least half of what the heavier port sends and none waited 5 us
  const uint64_t window = 8192;
  uint64_t live = 0, total = 0, worst = 0, window_start = b.cycle(), recovered = 0;
  b.on_handoff = [&](int port, const PubDelta &, int what) {
    if (port != heavy) return;
    total++;
    if (what == HANDOFF_LIVE) {
      live++;
      worst = std::max(worst, b.counts[port].last_live_latency);
    }
  };
  uint64_t limit = soak ? 2000000 : 900000;
  while (!recovered && b.cycle() < sweep_end + limit) {
    b.step();
    if (b.cycle() - window_start < window) continue;
    if (total > 0 && live * 2 >= total && worst <= FIVE_US) recovered = b.cycle() - sweep_end;
    live = total = worst = 0;
    window_start = b.cycle();
  }
  b.on_handoff = nullptr;
  if (recovered)
    b.note("port 0 back to live service " + std::to_string(recovered) + " cycles after the sweep" +
           figure(" (%.0f us, window included)", us(recovered)));
  else
    b.fail(CHECK_SCENARIO, "port 0 not back to live service within " + std::to_string(limit) +
                               " cycles of the sweep");
  b.note("marks during and after the sweep " + std::to_string(b.pins().mark_count - marks_before) +
         ", refreshes port 0 " + std::to_string(b.counts[0].refreshes) + ", port 1 " +
         std::to_string(b.counts[1].refreshes));
  b.quiet(2000000);
  b.finish();
}

// ============================================================================
// Hot instrument
// ============================================================================

void scenario_hot(Bench &b) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  const int hot = 20;
  b.traffic.rate = 0.15;
  b.traffic.hot = hot;
  b.traffic.hot_share = 0.8;
  b.traffic.hot_side = 0;
  b.traffic.correct_share = 0;
  b.traffic.fence_share = 0;
  b.refresh_accept = 0.8;
  b.run(90000);
  uint64_t ops = 0, published = 0, total = 0;
  b.quiet();
  for (uint64_t seq = 0; seq < b.next_seq(); seq++) {
    const Op *op = b.op_at(seq);
    if (!op || op->instrument != hot || op->deltas.empty()) continue;
    ops++;
    total += op->deltas.size();
    published += op->published;
  }
  b.note("hot instrument " + std::to_string(hot) + ": " + std::to_string(ops) + " ops, " +
         std::to_string(published) + " of " + std::to_string(total) + " live deltas sent, " +
         std::to_string(b.refresh_starts[hot].size()) + " refreshes, " +
         std::to_string(b.requests_of[hot]) + " requests");
  if (b.refresh_starts[hot].size() < 3)
    b.fail(CHECK_SCENARIO, "hot instrument refreshed only " +
                               std::to_string(b.refresh_starts[hot].size()) + " times");
  b.finish();
}

// ============================================================================
// Two venues in one sweep
// ============================================================================

void scenario_venues(Bench &b) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  b.traffic.rate = 0.06;
  b.early_change = 0.5;
  b.purge_change = 0.5;
  b.run(5000);

  uint64_t start[2];
  start[0] = b.cycle();
  b.start_sweep(0);
  b.run_until([&] { return b.groups.size() >= 256; }, 1000000, "half of the sweep");
  std::vector<bool> passed(INSTRUMENTS, false);
  for (const auto &g : b.groups) passed[g.instrument] = true;
  start[1] = b.cycle();
  b.start_sweep(1);
  b.run_until([&] { return !b.sweep_running(); }, 2000000, "end of the sweep");
  b.quiet();

  // Refreshes of the sweep per instrument, and when each venue was published
  std::vector<int> refreshes(INSTRUMENTS, 0);
  uint64_t done[2] = {0, 0};
  for (const auto &g : b.groups) {
    uint64_t when = 0;
    const auto &seqs = b.refresh_seqs[g.instrument];
    for (size_t k = 0; k < seqs.size(); k++)
      if (seqs[k] == g.last_seq) when = b.refresh_starts[g.instrument][k];
    if (!when) {
      const Op *ask = b.op_at(g.last_seq + 1);
      when = ask ? ask->accept_cycle : 0;
    }
    for (int v = 0; v < 2; v++)
      if (g.venues & (1u << v)) done[v] = std::max(done[v], when);
  }
  for (int i = 0; i < INSTRUMENTS; i++)
    for (uint64_t seq : b.refresh_seqs[i]) {
      const Op *op = b.op_at(seq);
      if (op && op->kind == OP_PURGE) refreshes[i]++;
    }
  int unpassed = 0, worst = 0;
  for (int i = 0; i < INSTRUMENTS; i++) {
    if (passed[i]) continue;
    unpassed++;
    worst = std::max(worst, refreshes[i]);
    if (refreshes[i] > 1)
      b.fail(CHECK_EARLY, "instrument " + std::to_string(i) + " not passed at the join refreshed " +
                              std::to_string(refreshes[i]) + " times by the sweep");
  }
  b.note(std::to_string(unpassed) + " instruments unpassed at the join, at most " +
         std::to_string(worst) + " sweep refresh each");
  for (int v = 0; v < 2; v++)
    b.note("venue " + std::to_string(v) + " published " + std::to_string(done[v] - start[v]) +
           " cycles after its sweep_start" + figure(" (%.0f us)", us(done[v] - start[v])));
  b.finish();
}

// ============================================================================
// Port moves
// ============================================================================

void scenario_move(Bench &b) {
  boot(b);
  b.populate(range(0, 64), 12);
  const int moved = 30;

  // A refresh queued on port 0, then live deltas after it, then the move
  std::vector<std::pair<int, PubDelta>> stream;
  uint64_t write_cycle = 0;
  b.on_handoff = [&](int port, const PubDelta &delta, int) {
    if (delta.instrument == moved && write_cycle) stream.push_back({port, delta});
  };
  uint64_t requests = b.requests_of[moved];
  mark_by_queue(b, moved, 0);
  b.run_until([&] { return b.requests_of[moved] > requests; }, 20000, "refresh request");
  b.run(200);
  changes(b, moved, 6);
  wait_accepted(b);
  write_cycle = b.cycle();
  b.move(moved, 1);
  changes(b, moved, 6);
  b.run(2000);
  b.stall[0] = false;
  b.quiet();

  // The old port: its queued refresh, then the two CLEARs last
  int old_refresh = -1, clears = -1, first_new = -1;
  for (size_t k = 0; k < stream.size(); k++) {
    const auto &entry = stream[k];
    if (entry.first == 0 && entry.second.kind == DELTA_CLEAR && old_refresh < 0) old_refresh = k;
    if (entry.first == 1 && first_new < 0) first_new = k;
  }
  for (size_t k = 0; k + 1 < stream.size(); k++)
    if (stream[k].first == 0 && stream[k].second.kind == DELTA_CLEAR &&
        stream[k + 1].first == 0 && stream[k + 1].second.kind == DELTA_CLEAR &&
        stream[k].second.side == 0 && stream[k + 1].second.side == 1)
      clears = k;
  b.note("after the move: port 0 sent " + std::to_string(first_new < 0 ? stream.size() : first_new) +
         " deltas of the instrument, queued refresh at " + std::to_string(old_refresh) +
         ", CLEAR pair at " + std::to_string(clears) + ", port 1 from " + std::to_string(first_new));
  if (old_refresh < 0 || clears <= old_refresh)
    b.fail(CHECK_MOVE, "queued refresh of instrument " + std::to_string(moved) +
                           " not sent on the old port ahead of its CLEAR pair");
  b.on_handoff = nullptr;

  // Live deltas queued, then the move
  const int live = 32;
  b.stall[0] = true;
  changes(b, live, 10);
  wait_accepted(b);
  b.move(live, 1);
  b.run(500);
  b.stall[0] = false;
  b.quiet();

  // Out and back
  const int idle = 34;
  b.move(idle, 1);
  b.quiet();
  b.move(idle, 0);
  b.quiet();

  // The old port stalled when the move takes effect, so its CLEAR pair waits
  const int blocked = 36;
  b.stall[0] = true;
  b.move(blocked, 1);
  b.run(3000);
  b.stall[0] = false;
  b.quiet();

  // Several writes in a row under traffic
  b.traffic.rate = 0.05;
  b.traffic.pool = range(0, 64);
  b.run(3000);
  for (int i = 40; i < 48; i++) b.move(i, 1 - b.port_of(i));
  b.run(5000);
  b.quiet();
  b.finish();
}

// ============================================================================
// A refresh on the wire when its instrument is marked again
// ============================================================================

void scenario_rewire(Bench &b) {
  boot(b);
  b.populate(range(0, 64), 12);
  const int instrument = 40;
  uint64_t requests = b.requests_of[instrument];
  mark_by_queue(b, instrument, 0);
  b.run_until([&] { return b.requests_of[instrument] > requests; }, 20000, "refresh request");
  b.run(300);

  // Held on the wire after its first delta
  b.stall[0] = false;
  b.run_until([&] { return b.refresh_in_progress(0) && b.refresh_instrument(0) == instrument; },
              40000, "refresh on the wire");
  b.stall[0] = true;
  uint64_t marked_from = b.next_seq();
  changes(b, instrument, 40);
  wait_accepted(b);
  b.run(2000);
  b.stall[0] = false;
  b.quiet();

  size_t later = 0;
  for (uint64_t seq : b.refresh_seqs[instrument])
    if (seq >= marked_from) later++;
  b.note("instrument " + std::to_string(instrument) + ": " +
         std::to_string(b.refresh_seqs[instrument].size()) + " refreshes, " + std::to_string(later) +
         " after the new mark");
  if (later == 0)
    b.fail(CHECK_MADE, "the mark during the refresh on the wire made no later refresh");
  b.finish();
}

// ============================================================================
// Full live queue during a sweep
// ============================================================================

void scenario_full(Bench &b) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  b.traffic.rate = 0.12;
  b.run(5000);
  b.start_sweep(3);
  b.run_until([&] { return b.groups.size() >= 200; }, 1000000, "200 instruments swept");
  uint64_t marks = b.pins().mark_count;
  b.stall[1] = true;
  b.run(30000);
  uint64_t during = b.pins().mark_count - marks;
  b.stall[1] = false;
  b.run_until([&] { return !b.sweep_running(); }, 2000000, "end of the sweep");
  b.quiet(1500000);
  b.note("marks while port 1 was stalled during the sweep: " + std::to_string(during));
  if (during == 0)
    b.fail(CHECK_SCENARIO, "no instrument was marked by a full live queue");
  b.finish();
}

// ============================================================================
// Transmit reset
// ============================================================================

void scenario_txreset(Bench &b) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  b.traffic.rate = 0.1;
  b.run(20000);
  uint64_t marks = b.pins().mark_count;
  uint64_t reset_at = b.cycle();
  b.tx_reset(1, 20);
  b.run(30000);
  b.quiet(1500000);
  uint64_t last = 0;
  int refreshed = 0;
  for (int i = 0; i < INSTRUMENTS; i++) {
    if (b.port_of(i) != 1) continue;
    for (uint64_t when : b.refresh_starts[i])
      if (when > reset_at) {
        last = std::max(last, when);
        refreshed++;
        break;
      }
  }
  b.note("transmit reset of port 1: " + std::to_string(b.pins().mark_count - marks) + " marks, " +
         std::to_string(refreshed) + " instruments refreshed, the last " +
         std::to_string(last - reset_at) + " cycles after the reset" +
         figure(" (%.0f us)", us(last - reset_at)));
  b.finish();
}

// ============================================================================
// refresh_room
// ============================================================================

void scenario_room(Bench &b) {
  boot(b);
  b.populate(range(0, INSTRUMENTS), 12);
  b.purge_change = 1.0;
  b.traffic.rate = 0.05;
  b.stall[0] = true;
  b.start_sweep(4);
  bool dropped = false;
  uint64_t most = 0;
  for (int k = 0; k < 30000; k++) {
    b.step();
    if (!b.pins().refresh_room[0]) dropped = true;
    most = std::max<uint64_t>(most, b.refresh_occupancy(0));
  }
  b.note("port 0 stalled: up to " + std::to_string(most) + " refresh deltas queued, refresh_room " +
         (dropped ? "cleared" : "never cleared"));
  if (!dropped || most > static_cast<uint64_t>(QUEUE_SIZE))
    b.fail(CHECK_ROOM, "refresh_room 0 with up to " + std::to_string(most) + " refresh deltas queued");
  b.stall[0] = false;
  b.run_until([&] { return !b.sweep_running(); }, 2000000, "end of the sweep");
  b.quiet();
  b.finish();
}

// ============================================================================
// Driver
// ============================================================================

struct Scenario {
  const char *name;
  void (*body)(Bench &, bool);
};

void random_body(Bench &b, bool soak) { scenario_random(b, soak); }
void rates_body(Bench &b, bool) { scenario_rates(b); }
void wrap_body(Bench &b, bool) { scenario_wrap(b); }
void reset_body(Bench &b, bool) { scenario_reset(b); }
void split_body(Bench &b, bool soak) { scenario_split(b, soak); }
void hot_body(Bench &b, bool) { scenario_hot(b); }
void venues_body(Bench &b, bool) { scenario_venues(b); }
void move_body(Bench &b, bool) { scenario_move(b); }
void rewire_body(Bench &b, bool) { scenario_rewire(b); }
void full_body(Bench &b, bool) { scenario_full(b); }
void txreset_body(Bench &b, bool) { scenario_txreset(b); }
void room_body(Bench &b, bool) { scenario_room(b); }

const Scenario SCENARIOS[] = {
  {"rates", rates_body},     {"d2_wrap", wrap_body},   {"d2_reset", reset_body},
  {"d3_split", split_body},  {"d4_hot", hot_body},     {"d5_venues", venues_body},
  {"d6_move", move_body},    {"rewire", rewire_body},  {"full_live", full_body},
  {"tx_reset", txreset_body}, {"room", room_body},     {"random", random_body},
};

std::string option(int argc, char **argv, const char *name, const char *fallback) {
  std::string prefix = std::string("+") + name + "=";
  for (int k = 1; k < argc; k++)
    if (std::strncmp(argv[k], prefix.c_str(), prefix.size()) == 0) return argv[k] + prefix.size();
  return fallback;
}

}  // namespace

int main(int argc, char **argv) {
  std::string which = option(argc, argv, "scenario", "all");
  uint64_t seed = std::strtoull(option(argc, argv, "seed", "1").c_str(), nullptr, 0);
  std::string plant = option(argc, argv, "plant", "");
  bool soak = option(argc, argv, "soak", "0") == "1";
  int traced = std::atoi(option(argc, argv, "trace", "-1").c_str());

  bool known = false;
  int failed = 0;
  for (const auto &scenario : SCENARIOS) {
    if (which != "all" && which != scenario.name) continue;
    known = true;
    auto begin = std::chrono::steady_clock::now();
    Bench bench(scenario.name, seed, plant, traced);
    scenario.body(bench, soak);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::string result = bench.failures() ? "FAIL" : "PASS";
    std::string checks;
    for (int check = 0; check < CHECK_COUNT; check++)
      if (bench.failures(check))
        checks += std::string(checks.empty() ? "" : ",") + check_name(check) + ":" +
                  std::to_string(bench.failures(check));
    std::printf("%s %s seed %llu: %llu cycles, %llu merge numbers, %.1f s%s%s\n", result.c_str(),
                scenario.name, static_cast<unsigned long long>(seed),
                static_cast<unsigned long long>(bench.cycle()),
                static_cast<unsigned long long>(bench.next_seq()), seconds,
                checks.empty() ? "" : ", failed checks ", checks.c_str());
    std::fflush(stdout);
    if (bench.failures()) failed++;
  }
  if (!known) {
    std::printf("ERROR unknown scenario %s\n", which.c_str());
    return 2;
  }
  return failed ? 1 : 0;
}
