// ============================================================================
// delta_model.cpp
// Behavioral delta unit with plantable faults
// ============================================================================

// The testbench runs against this model to show that each of its checks
// catches the fault planted for it. It follows the specification's rules in
// the simplest form and makes no claim about the RTL's timing.

#include "delta_pins.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <set>
#include <vector>

namespace {

struct Entry {
  PubDelta delta;
  uint16_t seq      = 0;
  uint64_t index    = 0;
  bool     first    = false;
  bool     last     = false;
  bool     move_out = false;
};

struct Instrument {
  int      port          = 0;
  bool     marked        = false;
  bool     held          = false;
  bool     sweep_marked  = false;
  bool     absorbed      = false;
  bool     listed        = false;
  bool     moving        = false;
  int      move_to       = 0;
  int      queued        = 0;
  int      refreshes     = 0;      // queued, not started
  bool     skip_valid    = false;
  bool     sent          = false;
  uint16_t sent_seq      = 0;
  uint16_t skip          = 0;
  uint64_t skip_until    = 0;
  uint64_t last_live     = 0;
  bool     move_queued   = false;
  bool     early_changed = false;
  bool     bid_open      = false;
  bool     bid_changed   = false;
  uint16_t bid_seq       = 0;
  std::vector<PubDelta> bid_refresh;

  bool absorbing() const { return marked || held || sweep_marked || moving; }
};

struct Port {
  std::deque<Entry> live;
  std::deque<Entry> refresh;
  std::deque<int>   requests;
  bool     in_refresh  = false;
  bool     outstanding = false;
  uint64_t appended    = 0;
  uint64_t read        = 0;
  int      wait        = 0;
  bool     offer_live  = false;
  bool     offering    = false;
  bool     was_reset   = false;
};

class ModelDevice : public Device {
 public:
  explicit ModelDevice(const std::string &plant) : plant_(plant) { reset(); }

  void settle(Pins &pins) override {
    for (int e = 0; e < 2; e++) {
      bool expected = pins.comp_valid[e] && pins.comp[e].seq == expected_;
      if (plant_ == "stall" && (cycle_ % 64) == 0) expected = false;
      pins.comp_ready[e] = !pins.rst && expected;
    }

    // Service
    for (int p = 0; p < 2; p++) {
      Port &port = ports_[p];
      port.offering = false;
      pins.pub_valid[p] = false;
      pins.pub_delta[p] = PubDelta();
      if (pins.rst || pins.tx_in_reset[p]) continue;
      if (pins.pub_used[p] >= FILL_LIMIT && plant_ != "fill") continue;
      if (plant_ == "slow" && port.wait > 0) continue;
      const Entry *entry = choose(p, pins);
      if (!entry) continue;
      port.offering = true;
      pins.pub_valid[p] = true;
      pins.pub_delta[p] = entry->delta;
      pins.trace_seq[p] = entry->seq;
    }
    for (int p = 0; p < 2; p++) {
      pins.trace_valid[p] = pins.pub_valid[p] && pins.pub_ready[p];
      pins.trace_delta[p] = pins.pub_delta[p];
      if (plant_ == "trace" && cycle_ % 1000 == 0) pins.trace_delta[p].price ^= 1;
      if (plant_ == "format" && pins.pub_delta[p].instrument == 5 &&
          pins.pub_delta[p].kind == DELTA_CLEAR)
        pins.pub_delta[p].reserved = 1;
    }

    // Refresh requests, just in time and outside a sweep
    pins.refresh_valid = false;
    request_port_ = -1;
    for (int k = 0; k < 2 && !pins.rst; k++) {
      int p = (request_turn_ + k) & 1;
      Port &port = ports_[p];
      if (pins.sweep_active || port.outstanding || port.requests.empty()) continue;
      if (refresh_size(p) >= REFRESH_SIZE) continue;
      pins.refresh_valid = true;
      pins.refresh_instrument = port.requests.front();
      request_port_ = p;
      break;
    }
    if (plant_ == "chatter" && cycle_ > 150000 && cycle_ % 50 == 0 && !pins.refresh_valid) {
      pins.refresh_valid = true;
      pins.refresh_instrument = 0;
    }

    for (int p = 0; p < 2; p++)
      pins.refresh_room[p] = !pins.rst && (plant_ == "room" ||
                                           refresh_size(p) + REFRESH_SIZE <= QUEUE_SIZE);
    pins.host_read_valid = host_valid_;
    pins.host_read_beat  = host_beat_;
    pins.negative_count  = negative_;
    pins.mark_count      = marks_;
    pins.refresh_count   = 2 * refreshes_ + (plant_ == "count" ? 1 : 0);
  }

  void clock(Pins &pins) override {
    cycle_++;
    if (pins.rst) {
      if (plant_ == "reset_state") {
        for (auto &port : ports_) port = Port();
        expected_ = 0;
        return;
      }
      reset();
      return;
    }
    host_valid_ = false;

    // Completions in merge order
    for (int e = 0; e < 2; e++)
      if (pins.comp_valid[e] && pins.comp_ready[e]) beat(pins.comp[e]);

    // Publish handoffs
    for (int p = 0; p < 2; p++) {
      Port &port = ports_[p];
      if (port.wait > 0) port.wait--;
      if (!(port.offering && pins.pub_ready[p])) continue;
      if (plant_ == "slow") port.wait = 4;
      handoff(p);
    }

    // Requests taken by the merge
    if (pins.refresh_valid && pins.refresh_ready && request_port_ >= 0) {
      Port &port = ports_[request_port_];
      instruments_[port.requests.front()].listed = false;
      port.requests.pop_front();
      port.outstanding = true;
      request_turn_ = request_port_ ^ 1;
    }

    if (pins.sweep_start) {
      for (auto &instrument : instruments_) instrument.sweep_marked = true;
    }

    if (pins.table_write) {
      Instrument &instrument = instruments_[pins.table_instrument];
      int to = pins.port_table[pins.table_instrument];
      if (to != instrument.port || instrument.moving) {
        instrument.moving = true;
        instrument.move_to = to;
        moving_.insert(pins.table_instrument);
      }
    }

    for (int p = 0; p < 2; p++) {
      if (pins.tx_in_reset[p] && !ports_[p].was_reset && plant_ != "txreset")
        for (int i = 0; i < INSTRUMENTS; i++)
          if (instruments_[i].port == p) mark(i);
      ports_[p].was_reset = pins.tx_in_reset[p];
    }

    high_water_ = pins.high_water;
    tidy();
  }

 private:
  void reset() {
    expected_ = 0;
    for (auto &port : ports_) port = Port();
    instruments_.assign(INSTRUMENTS, Instrument());
    for (int i = 0; i < INSTRUMENTS; i++) instruments_[i].port = i & 1;
    moving_.clear();
    ask_.clear();
    negative_ = marks_ = refreshes_ = 0;
    host_valid_ = false;
  }

  int refresh_size(int p) const { return static_cast<int>(ports_[p].refresh.size()); }

  bool older(uint16_t seq, uint16_t skip) const { return static_cast<int16_t>(seq - skip) < 0; }

  // The rest of an op whose first delta went out is never held or dropped,
  // so a consumer never sees part of an op
  bool continuing(const Entry &entry) const {
    const Instrument &instrument = instruments_[entry.delta.instrument];
    return instrument.sent && instrument.sent_seq == entry.seq;
  }

  bool blocked(const Entry &entry) const {
    if (plant_ == "order" || continuing(entry)) return false;
    return instruments_[entry.delta.instrument].refreshes > 0;
  }

  const Entry *choose(int p, const Pins &pins) {
    Port &port = ports_[p];
    if (port.in_refresh && plant_ != "cut") {
      port.offer_live = false;
      return &port.refresh.front();
    }
    bool live_ok = !port.live.empty() && !blocked(port.live.front());
    bool refresh_ok = !port.refresh.empty();
    bool prefer_live = !pins.sweep_active && port.live.size() > high_water_;
    if (plant_ == "cut" && port.in_refresh && live_ok) prefer_live = true;
    if (prefer_live && live_ok) port.offer_live = true;
    else if (refresh_ok) port.offer_live = false;
    else if (live_ok) port.offer_live = true;
    else return nullptr;
    return port.offer_live ? &port.live.front() : &port.refresh.front();
  }

  void handoff(int p) {
    Port &port = ports_[p];
    if (port.offer_live) {
      Entry entry = port.live.front();
      port.live.pop_front();
      read_past(p, entry);
      Instrument &instrument = instruments_[entry.delta.instrument];
      instrument.sent = true;
      instrument.sent_seq = entry.seq;
      return;
    }
    Entry entry = port.refresh.front();
    port.refresh.pop_front();
    Instrument &instrument = instruments_[entry.delta.instrument];
    if (entry.first) {
      port.in_refresh = !entry.last;
      if (!entry.move_out) {
        instrument.refreshes--;
        refreshes_++;
        if (instrument.held) {
          instrument.held = false;
          mark(entry.delta.instrument);
        }
      }
    } else if (entry.last) {
      port.in_refresh = false;
    }
    if (entry.move_out && entry.last) {
      int i = entry.delta.instrument;
      instrument.port = instrument.move_to;
      instrument.moving = false;
      instrument.move_queued = false;
      moving_.erase(i);
      mark(i);
    }
  }

  void read_past(int p, const Entry &entry) {
    Port &port = ports_[p];
    Instrument &instrument = instruments_[entry.delta.instrument];
    instrument.queued--;
    port.read = entry.index + 1;
    if (instrument.skip_valid && port.read > instrument.skip_until && plant_ != "skip_wrap")
      instrument.skip_valid = false;
  }

  void mark(int i) {
    Instrument &instrument = instruments_[i];
    if (instrument.refreshes > 0 && plant_ != "stack") {
      instrument.held = true;
      return;
    }
    if (instrument.marked) return;
    instrument.marked = true;
    marks_++;
    if (!instrument.listed) {
      instrument.listed = true;
      ports_[instrument.port].requests.push_back(i);
    }
  }

  void beat(const Beat &beat) {
    if (beat.last) expected_++;
    Instrument &instrument = instruments_[beat.instrument];
    switch (beat.kind) {
      case OP_UPDATE:
      case OP_CORRECT:
        if (beat.level_valid) {
          if (beat.quantity < 0) negative_++;
          live(beat);
        }
        return;
      case OP_FENCE:
        return;
      case OP_READ:
        if (beat.origin == READ_HOST) {
          if (plant_ == "host" && beat.last) return;
          host_valid_ = true;
          host_beat_ = beat;
          return;
        }
        break;
      default:
        break;
    }

    // Pairs: bid side first, the ask side's last beat ends the pair
    if (beat.side == 0) {
      if (!instrument.bid_open) {
        instrument.bid_refresh.clear();
        instrument.bid_refresh.push_back(clear_of(beat));
        instrument.bid_seq = beat.seq;
      }
      instrument.bid_open = !beat.last;
      if (beat.level_valid) instrument.bid_refresh.push_back(level_of(beat));
      if (beat.last) instrument.bid_changed = beat.changed;
      return;
    }
    if (beat.seq != static_cast<uint16_t>(instrument.bid_seq + 1)) return;
    ask_.push_back(beat);
    if (!beat.last) return;

    std::vector<PubDelta> refresh = instrument.bid_refresh;
    refresh.push_back(clear_of(ask_.front()));
    for (const auto &b : ask_)
      if (b.level_valid) refresh.push_back(level_of(b));
    bool changed = instrument.bid_changed || beat.changed;
    ask_.clear();
    instrument.bid_refresh.clear();

    int i = beat.instrument;
    if (beat.kind == OP_READ) {
      ports_[instrument.port].outstanding = false;
      if (plant_ == "norefresh") {
        instrument.marked = false;
        return;
      }
      make_refresh(i, refresh);
    } else if (beat.kind == OP_CLEAR) {
      make_refresh(i, refresh);
    } else if (beat.origin == PURGE_EARLY) {
      instrument.early_changed |= changed;
      if (plant_ == "early") make_refresh(i, refresh);
    } else if (changed || instrument.early_changed || instrument.absorbed) {
      make_refresh(i, refresh);
    } else {
      instrument.sweep_marked = false;
      instrument.marked = false;
    }
  }

  PubDelta clear_of(const Beat &beat) const {
    PubDelta delta;
    delta.kind = DELTA_CLEAR;
    delta.side = beat.side;
    delta.instrument = beat.instrument;
    return delta;
  }

  PubDelta level_of(const Beat &beat) const {
    PubDelta delta;
    delta.kind = DELTA_LEVEL;
    delta.side = beat.side;
    delta.map = beat.map;
    delta.instrument = beat.instrument;
    delta.price = beat.price;
    delta.quantity = beat.quantity < 0 ? 0 : beat.quantity;
    return delta;
  }

  void make_refresh(int i, const std::vector<PubDelta> &deltas) {
    Instrument &instrument = instruments_[i];
    Port &port = ports_[instrument.port];
    uint16_t seq = instrument.bid_seq;
    for (size_t k = 0; k < deltas.size(); k++) {
      Entry entry;
      entry.delta = deltas[k];
      entry.seq = deltas[k].side == 0 ? seq : static_cast<uint16_t>(seq + 1);
      entry.first = k == 0;
      entry.last = k + 1 == deltas.size();
      port.refresh.push_back(entry);
    }
    instrument.refreshes++;
    if (instrument.queued > 0) {
      instrument.skip_valid = true;
      instrument.skip = seq;
      instrument.skip_until = instrument.last_live;
    }
    instrument.marked = false;
    instrument.sweep_marked = false;
    instrument.absorbed = false;
    instrument.early_changed = false;
  }

  void live(const Beat &beat) {
    int i = beat.instrument;
    Instrument &instrument = instruments_[i];
    Port &port = ports_[plant_ == "port" && i == 3 ? 0 : instrument.port];
    if (instrument.absorbing()) {
      instrument.absorbed = true;
      return;
    }
    if (port.live.size() >= static_cast<size_t>(QUEUE_SIZE)) {
      if (plant_ == "drop") return;
      mark(i);
      instrument.absorbed = true;
      return;
    }
    Entry entry;
    entry.delta = level_of(beat);
    entry.seq = beat.seq;
    entry.index = port.appended++;
    port.live.push_back(entry);
    instrument.queued++;
    instrument.last_live = entry.index;
    if (port.live.size() > high_water_ && instrument.queued >= REFRESH_SIZE) mark(i);
  }

  // Skipped heads, stale request-list heads and port moves
  void tidy() {
    for (int p = 0; p < 2; p++) {
      Port &port = ports_[p];
      while (!port.live.empty()) {
        const Entry &head = port.live.front();
        Instrument &instrument = instruments_[head.delta.instrument];
        bool skipped = instrument.skip_valid && older(head.seq, instrument.skip);
        bool marked = instrument.marked || instrument.held || instrument.sweep_marked;
        if ((!skipped && !marked) || continuing(head)) break;
        if (marked) instrument.absorbed = true;
        Entry entry = head;
        port.live.pop_front();
        read_past(p, entry);
      }
      while (!port.requests.empty() && !instruments_[port.requests.front()].marked) {
        instruments_[port.requests.front()].listed = false;
        port.requests.pop_front();
      }
    }

    std::vector<int> done;
    for (int i : moving_) {
      Instrument &instrument = instruments_[i];
      if (instrument.move_queued) continue;
      Port &old = ports_[instrument.port];
      if (instrument.queued > 0 || instrument.refreshes > 0) continue;
      if (instrument.marked && !instrument.listed) continue;
      if (instrument.marked) {
        instrument.marked = false;
        old.requests.erase(std::remove(old.requests.begin(), old.requests.end(), i), old.requests.end());
        instrument.listed = false;
      }
      if (plant_ == "move") {
        instrument.port = instrument.move_to;
        instrument.moving = false;
        done.push_back(i);
        mark(i);
        continue;
      }
      for (int side = 0; side < 2; side++) {
        Entry entry;
        entry.delta.kind = DELTA_CLEAR;
        entry.delta.side = side;
        entry.delta.instrument = i;
        entry.first = side == 0;
        entry.last = side == 1;
        entry.move_out = true;
        old.refresh.push_back(entry);
      }
      instrument.move_queued = true;
    }
    for (int i : done) moving_.erase(i);
  }

  std::string plant_;
  uint64_t cycle_ = 0;
  uint16_t expected_ = 0;
  Port ports_[2];
  std::vector<Instrument> instruments_;
  std::set<int> moving_;
  std::vector<Beat> ask_;
  int request_port_ = -1;
  int request_turn_ = 0;
  uint32_t high_water_ = 40;
  uint32_t negative_ = 0, marks_ = 0, refreshes_ = 0;
  bool host_valid_ = false;
  Beat host_beat_;
};

}  // namespace

Device *make_device(const std::string &plant) { return new ModelDevice(plant); }
