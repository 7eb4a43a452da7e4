// ============================================================================
// wire.cpp
// Checksums, names and printing
// ============================================================================

#include "cda_model.hpp"

#include <cstdarg>
#include <cstdio>

namespace cda {

// ============================================================================
// Checksums
// ============================================================================

uint32_t crc32(const uint8_t* data, size_t length) {
  static std::array<uint32_t, 256> table = [] {
    std::array<uint32_t, 256> entries{};
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t value = i;
      for (int bit = 0; bit < 8; ++bit)
        value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
      entries[i] = value;
    }
    return entries;
  }();

  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i)
    crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

uint16_t ipv4_checksum(const uint8_t* header, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2)
    sum += (uint32_t(header[i]) << 8) | header[i + 1];
  if (length & 1)
    sum += uint32_t(header[length - 1]) << 8;
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

Bytes add_preamble(const Bytes& frame) {
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  return wire;
}

// ============================================================================
// Names
// ============================================================================

const char* name(FeedKind kind) {
  switch (kind) {
    case FeedKind::Level:     return "level";
    case FeedKind::SnapBegin: return "snapshot_begin";
    case FeedKind::SnapEnd:   return "snapshot_end";
    case FeedKind::Gap:       return "gap";
    case FeedKind::Limit:     return "limit";
  }
  return "?";
}

const char* name(OpKind kind) {
  switch (kind) {
    case OpKind::Update:  return "update";
    case OpKind::Correct: return "correct";
    case OpKind::Purge:   return "purge";
    case OpKind::Read:    return "read";
    case OpKind::Clear:   return "clear";
    case OpKind::Fence:   return "fence";
  }
  return "?";
}

const char* name(VenueState state) {
  switch (state) {
    case VenueState::Out:          return "OUT";
    case VenueState::WaitSnapshot: return "WAIT_SNAPSHOT";
    case VenueState::Snapshot:     return "SNAPSHOT";
    case VenueState::Live:         return "LIVE";
    case VenueState::Drain:        return "DRAIN";
    case VenueState::Purge:        return "PURGE";
  }
  return "?";
}

const char* name(FrameVerdict verdict) {
  switch (verdict) {
    case FrameVerdict::Accepted:    return "accepted";
    case FrameVerdict::RxError:     return "rx_error";
    case FrameVerdict::RxFcs:       return "rx_fcs";
    case FrameVerdict::RxFiltered:  return "rx_filtered";
    case FrameVerdict::RxMalformed: return "rx_malformed";
    case FrameVerdict::RxFifoFull:  return "rx_fifo_full";
  }
  return "?";
}

// ============================================================================
// Printing
// ============================================================================

namespace {

const char* side_name(int side) { return side ? "ask" : "bid"; }

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
  char text[256];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

const char* origin_name(ReadOrigin origin) {
  switch (origin) {
    case ReadOrigin::Refresh: return "refresh";
    case ReadOrigin::Host:    return "host";
    case ReadOrigin::Purge:   return "purge";
  }
  return "?";
}

}  // namespace

std::string to_string(const FeedEntry& entry) {
  if (entry.kind != FeedKind::Level)
    return format("%s seq %u", name(entry.kind), entry.record_seq);
  return format("level %s %u price %d old %u new %u seq %u",
                side_name(entry.side), entry.instrument, entry.raw_price,
                entry.old_qty, entry.new_qty, entry.record_seq);
}

std::string to_string(const EngineOp& op) {
  std::string head = format("#%llu %s %s %u", (unsigned long long)op.merge_seq,
                            name(op.kind), side_name(op.side), op.instrument);
  switch (op.kind) {
    case OpKind::Update:
      return head + format(" venue %u price %u old %u new %u", op.venue,
                           op.price, op.old_qty, op.new_qty);
    case OpKind::Correct:
      return head + format(" slot %u generation %u epoch %u stamp %u amount %d",
                           op.slot, op.generation, op.epoch, op.stamp,
                           op.amount);
    case OpKind::Purge:
    case OpKind::Fence:
      return head + format(" venue %u", op.venue);
    case OpKind::Read:
      return head + format(" origin %s", origin_name(op.origin));
    case OpKind::Clear:
      return head;
  }
  return head;
}

std::string to_string(const Delta& delta) {
  if (delta.kind == DeltaKind::Clear)
    return format("clear %s %u", side_name(delta.side), delta.instrument);
  return format("level %s %u price %u quantity %d map 0x%02x",
                side_name(delta.side), delta.instrument, delta.price,
                delta.quantity, delta.map);
}

std::string to_string(const Completion& completion) {
  std::string text = format("#%llu %s %s %u",
                            (unsigned long long)completion.merge_seq,
                            name(completion.kind), side_name(completion.side),
                            completion.instrument);
  switch (completion.kind) {
    case OpKind::Update:
    case OpKind::Correct:
      text += format(" deltas %zu", completion.deltas.size());
      for (const Delta& delta : completion.deltas)
        text += "\n  " + to_string(delta);
      break;
    case OpKind::Purge:
    case OpKind::Read:
    case OpKind::Clear:
      text += completion.changed ? " changed" : " unchanged";
      for (int rank = 0; rank < TOP_LEVELS; ++rank) {
        const Level& level = completion.levels[rank];
        if (level.valid)
          text += format("\n  rank %d price %u quantity %d map 0x%02x", rank,
                         level.price, level.quantity, level.map);
      }
      break;
    case OpKind::Fence:
      break;
  }
  return text;
}

std::string to_string(const SramRequest& request) {
  switch (request.kind) {
    case SramRequestKind::Update:
      return format("sram update venue %u %s %u slot %u generation %u epoch %u "
                    "stamp %u b %d old %u new %u",
                    request.venue, side_name(request.side), request.instrument,
                    request.slot, request.generation, request.epoch,
                    request.stamp, request.bit_set ? 1 : 0, request.old_qty,
                    request.new_qty);
    case SramRequestKind::Fence:
      return format("sram fence venue %u %s", request.venue,
                    side_name(request.side));
    case SramRequestKind::Purge:
      return format("sram purge venue %u %s %u", request.venue,
                    side_name(request.side), request.instrument);
  }
  return "?";
}

}  // namespace cda
