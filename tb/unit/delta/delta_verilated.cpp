// ============================================================================
// delta_verilated.cpp
// Verilated delta unit behind the testbench pins
// ============================================================================

#include "delta_pins.hpp"

#include "Vdelta_harness.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <memory>

namespace {

template <typename T>
uint64_t field(T packed, int index, int width) {
  uint64_t mask = width == 64 ? ~0ull : (1ull << width) - 1;
  return (static_cast<uint64_t>(packed) >> (index * width)) & mask;
}

template <typename T>
void put(T &packed, int index, int width, uint64_t value) {
  uint64_t mask = width == 64 ? ~0ull : (1ull << width) - 1;
  uint64_t word = static_cast<uint64_t>(packed);
  word &= ~(mask << (index * width));
  word |= (value & mask) << (index * width);
  packed = static_cast<T>(word);
}

// The quantity of both engines is one 64-bit word
uint64_t put32(uint64_t packed, int index, uint32_t value) {
  packed &= ~(0xFFFFFFFFull << (32 * index));
  return packed | (static_cast<uint64_t>(value) << (32 * index));
}

class VerilatedDevice : public Device {
 public:
  VerilatedDevice() {
    context_.reset(new VerilatedContext);
    model_.reset(new Vdelta_harness(context_.get()));
    model_->clk = 0;
  }

  ~VerilatedDevice() override { model_->final(); }

  void settle(Pins &pins) override {
    inputs(pins);
    model_->eval();
    outputs(pins);
  }

  void clock(Pins &pins) override {
    inputs(pins);
    model_->clk = 1;
    model_->eval();
    model_->clk = 0;
    model_->eval();
    outputs(pins);
  }

 private:
  void inputs(const Pins &pins) {
    Vdelta_harness &m = *model_;
    m.rst = pins.rst;

    uint64_t quantity = 0;
    for (int e = 0; e < 2; e++) {
      const Beat &b = pins.comp[e];
      put(m.comp_valid, e, 1, pins.comp_valid[e]);
      put(m.comp_kind, e, 3, b.kind);
      put(m.comp_merge_seq, e, 16, b.seq);
      put(m.comp_side, e, 1, b.side);
      put(m.comp_instrument, e, 9, b.instrument);
      put(m.comp_origin, e, 2, b.origin);
      put(m.comp_last, e, 1, b.last);
      put(m.comp_changed, e, 1, b.changed);
      put(m.comp_level_valid, e, 1, b.level_valid);
      put(m.comp_price, e, 28, b.price);
      quantity = put32(quantity, e, static_cast<uint32_t>(b.quantity));
      put(m.comp_map, e, 6, b.map);
    }
    m.comp_quantity = quantity;

    m.refresh_ready = pins.refresh_ready;
    m.sweep_active  = pins.sweep_active;
    m.sweep_start   = pins.sweep_start;
    for (int word = 0; word < INSTRUMENTS / 32; word++) {
      uint32_t value = 0;
      for (int bit = 0; bit < 32; bit++)
        if (pins.port_table[word * 32 + bit]) value |= 1u << bit;
      m.port_table[word] = value;
    }
    m.table_write      = pins.table_write;
    m.table_instrument = pins.table_instrument;
    m.high_water       = pins.high_water;
    for (int p = 0; p < 2; p++) {
      put(m.pub_ready, p, 1, pins.pub_ready[p]);
      put(m.pub_used, p, 8, pins.pub_used[p]);
      put(m.tx_in_reset, p, 1, pins.tx_in_reset[p]);
    }
  }

  void outputs(Pins &pins) {
    Vdelta_harness &m = *model_;
    for (int e = 0; e < 2; e++) pins.comp_ready[e] = field(m.comp_ready, e, 1);
    pins.refresh_valid      = m.refresh_valid;
    pins.refresh_instrument = m.refresh_instrument;
    for (int p = 0; p < 2; p++) pins.refresh_room[p] = field(m.refresh_room, p, 1);

    pins.host_read_valid = m.host_read_valid;
    Beat &h = pins.host_read_beat;
    h.kind        = m.host_kind;
    h.seq         = m.host_merge_seq;
    h.side        = m.host_side;
    h.instrument  = m.host_instrument;
    h.origin      = m.host_origin;
    h.last        = m.host_last;
    h.changed     = m.host_changed;
    h.level_valid = m.host_level_valid;
    h.price       = m.host_price;
    h.quantity    = static_cast<int32_t>(m.host_quantity);
    h.map         = m.host_map;

    for (int p = 0; p < 2; p++) {
      pins.pub_valid[p] = field(m.pub_valid, p, 1);
      PubDelta &d = pins.pub_delta[p];
      d.kind       = field(m.pub_kind, p, 2);
      d.side       = field(m.pub_side, p, 1);
      d.map        = field(m.pub_map, p, 6);
      d.instrument = field(m.pub_instrument, p, 9);
      d.price      = field(m.pub_price, p, 28);
      d.quantity   = field(m.pub_quantity, p, 31);
      d.reserved   = field(m.pub_reserved, p, 3);

      pins.trace_valid[p] = field(m.trace_pub_valid, p, 1);
      pins.trace_seq[p]   = field(m.trace_pub_seq, p, 16);
      PubDelta &t = pins.trace_delta[p];
      t.kind       = field(m.trace_kind, p, 2);
      t.side       = field(m.trace_side, p, 1);
      t.map        = field(m.trace_map, p, 6);
      t.instrument = field(m.trace_instrument, p, 9);
      t.price      = field(m.trace_price, p, 28);
      t.quantity   = field(m.trace_quantity, p, 31);
      t.reserved   = field(m.trace_reserved, p, 3);
    }
    pins.negative_count = m.negative_count;
    pins.mark_count     = m.mark_count;
    pins.refresh_count  = m.refresh_count;
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vdelta_harness>   model_;
};

}  // namespace

Device *make_device(const std::string &plant) {
  if (!plant.empty()) {
    std::fprintf(stderr, "ERROR: plants apply to the behavioral model only\n");
    std::exit(2);
  }
  return new VerilatedDevice;
}
