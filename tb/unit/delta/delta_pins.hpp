// ============================================================================
// delta_pins.hpp
// Delta unit pins as seen by the testbench
// ============================================================================

#pragma once

#include <bitset>
#include <cstdint>
#include <string>

// ============================================================================
// Sizes and codes of cda_pkg
// ============================================================================

constexpr int INSTRUMENTS  = 512;
constexpr int TOP          = 10;
constexpr int REFRESH_SIZE = 22;
constexpr int QUEUE_SIZE   = 512;
constexpr int FILL_LIMIT   = 40;

enum OpKind : uint8_t { OP_UPDATE = 0, OP_CORRECT = 1, OP_PURGE = 2, OP_READ = 3, OP_CLEAR = 4, OP_FENCE = 5 };
enum Origin : uint8_t { READ_REFRESH = 0, READ_HOST = 1, PURGE_LAST = 2, PURGE_EARLY = 3 };
enum DeltaKind : uint8_t { DELTA_LEVEL = 1, DELTA_CLEAR = 2 };

struct Beat {
  uint8_t  kind        = OP_FENCE;
  uint16_t seq         = 0;
  uint8_t  side        = 0;
  uint16_t instrument  = 0;
  uint8_t  origin      = 0;
  bool     last        = true;
  bool     changed     = false;
  bool     level_valid = false;
  uint32_t price       = 0;
  int32_t  quantity    = 0;
  uint8_t  map         = 0;

  bool operator==(const Beat &other) const {
    return kind == other.kind && seq == other.seq && side == other.side &&
           instrument == other.instrument && origin == other.origin && last == other.last &&
           changed == other.changed && level_valid == other.level_valid &&
           price == other.price && quantity == other.quantity && map == other.map;
  }
};

struct PubDelta {
  uint8_t  kind       = 0;
  uint8_t  side       = 0;
  uint8_t  map        = 0;
  uint16_t instrument = 0;
  uint32_t price      = 0;
  uint32_t quantity   = 0;
  uint8_t  reserved   = 0;

  bool operator==(const PubDelta &other) const {
    return kind == other.kind && side == other.side && map == other.map &&
           instrument == other.instrument && price == other.price &&
           quantity == other.quantity && reserved == other.reserved;
  }
  bool operator!=(const PubDelta &other) const { return !(*this == other); }
};

std::string text(const Beat &beat);
std::string text(const PubDelta &delta);

// ============================================================================
// Pins
// ============================================================================

struct Pins {
  bool                  rst              = true;
  bool                  comp_valid[2]    = {};
  Beat                  comp[2];
  bool                  refresh_ready    = false;
  bool                  sweep_active     = false;
  bool                  sweep_start      = false;
  std::bitset<INSTRUMENTS> port_table;
  bool                  table_write      = false;
  uint16_t              table_instrument = 0;
  uint32_t              high_water       = 40;
  bool                  pub_ready[2]     = {};
  uint8_t               pub_used[2]      = {};
  bool                  tx_in_reset[2]   = {};

  bool                  comp_ready[2]    = {};
  bool                  refresh_valid    = false;
  uint16_t              refresh_instrument = 0;
  bool                  refresh_room[2]  = {};
  bool                  host_read_valid  = false;
  Beat                  host_read_beat;
  bool                  pub_valid[2]     = {};
  PubDelta              pub_delta[2];
  bool                  trace_valid[2]   = {};
  uint16_t              trace_seq[2]     = {};
  PubDelta              trace_delta[2];
  uint32_t              negative_count   = 0;
  uint32_t              mark_count       = 0;
  uint32_t              refresh_count    = 0;
};

// settle() takes the inputs and gives the outputs of the current cycle,
// clock() is the rising edge with those inputs.
class Device {
 public:
  virtual ~Device() = default;
  virtual void settle(Pins &pins) = 0;
  virtual void clock(Pins &pins) = 0;
};

Device *make_device(const std::string &plant);
