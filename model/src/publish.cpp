// ============================================================================
// publish.cpp
// Publish frames and merge sequence extension
// ============================================================================

#include "cda_model.hpp"

#include <cstdio>
#include <stdexcept>

namespace cda {

namespace {

constexpr size_t ETHERNET_BYTES = 14;
constexpr size_t IP_OFFSET      = ETHERNET_BYTES;
constexpr size_t UDP_OFFSET     = IP_OFFSET + 20;
constexpr size_t HEADER_OFFSET  = UDP_OFFSET + 8;
constexpr size_t DELTA_OFFSET   = HEADER_OFFSET + 8;

void put16(Bytes& bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

void put32(Bytes& bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value);
}

void put48(Bytes& bytes, uint64_t value) {
  put16(bytes, uint32_t(value >> 32));
  put32(bytes, uint32_t(value));
}

uint32_t get16(const Bytes& bytes, size_t offset) {
  return (uint32_t(bytes[offset]) << 8) | bytes[offset + 1];
}

uint32_t get32(const Bytes& bytes, size_t offset) {
  return (get16(bytes, offset) << 16) | get16(bytes, offset + 2);
}

uint64_t get48(const Bytes& bytes, size_t offset) {
  return (uint64_t(get16(bytes, offset)) << 32) | get32(bytes, offset + 2);
}

}  // namespace

// ============================================================================
// Encoder
// ============================================================================

Bytes encode_publish_frame(const PublishFrame& frame,
                           const PublishAddress& address) {
  const size_t count = frame.deltas.size();
  if (count < 1 || count > size_t(MAX_PUBLISH_DELTAS))
    throw std::invalid_argument("publish frame needs 1 to 20 deltas");
  Bytes bytes;

  // Ethernet
  put48(bytes, address.destination_mac);
  put48(bytes, address.source_mac);
  put16(bytes, 0x0800);

  // IPv4, DF set, identification 0
  bytes.push_back(0x45);
  bytes.push_back(0);
  put16(bytes, uint32_t(36 + DELTA_BYTES * count));
  put16(bytes, 0);
  put16(bytes, 0x4000);
  bytes.push_back(64);
  bytes.push_back(17);
  put16(bytes, 0);
  put32(bytes, address.source_ip);
  put32(bytes, address.destination_ip);
  const uint16_t checksum = ipv4_checksum(&bytes[IP_OFFSET], 20);
  bytes[IP_OFFSET + 10] = uint8_t(checksum >> 8);
  bytes[IP_OFFSET + 11] = uint8_t(checksum);

  // UDP, no checksum
  put16(bytes, address.source_port);
  put16(bytes, address.destination_port);
  put16(bytes, uint32_t(16 + DELTA_BYTES * count));
  put16(bytes, 0);

  // Publish header
  bytes.push_back(1);
  bytes.push_back(frame.port);
  bytes.push_back(uint8_t(count));
  bytes.push_back(0);
  put32(bytes, frame.frame_seq);

  // Deltas, 80 bits each, most significant byte first
  for (const Delta& source : frame.deltas) {
    const Delta delta = published(source);
    const uint64_t high = uint64_t(uint8_t(delta.kind) & 0x3) << 14 |
                          uint64_t(delta.side & 0x1) << 13 |
                          uint64_t(delta.map & 0x3F) << 7 |
                          uint64_t(delta.instrument & 0x1FF) >> 2;
    const uint64_t low = uint64_t(delta.instrument & 0x3) << 62 |
                         uint64_t(delta.price & PRICE_MAX) << 34 |
                         uint64_t(uint32_t(delta.quantity) & PUBLISH_QTY_MAX) << 3;
    put16(bytes, uint32_t(high));
    put32(bytes, uint32_t(low >> 32));
    put32(bytes, uint32_t(low));
  }

  // FCS
  const uint32_t fcs = crc32(bytes.data(), bytes.size());
  for (int i = 0; i < 4; ++i)
    bytes.push_back(uint8_t(fcs >> (8 * i)));
  return bytes;
}

// ============================================================================
// Decoder
// ============================================================================

PublishDecoder::PublishDecoder(int port) : port_(port) {
  if (port < 0 || port >= NUM_PUBLISH)
    throw std::invalid_argument("publish port number out of range");
}

void PublishDecoder::set_address(const PublishAddress& address) {
  address_ = address;
}

bool PublishDecoder::decode(const Bytes& frame, PublishFrame& out) {
  out = PublishFrame{};
  const size_t first_error = errors_.size();
  auto fail = [&](const char* what, uint64_t seen) {
    char text[160];
    snprintf(text, sizeof text, "port %d frame %u: %s (0x%llx)", port_,
             frames_, what, (unsigned long long)seen);
    errors_.push_back(text);
  };

  // FCS and size
  const size_t size = frame.size();
  if (size < size_t(MIN_FRAME_BYTES) || size > size_t(MAX_FRAME_BYTES)) {
    fail("frame size", size);
    ++frames_;
    return false;
  }
  const uint32_t fcs = crc32(frame.data(), size - 4);
  for (int i = 0; i < 4; ++i)
    if (frame[size - 4 + i] != uint8_t(fcs >> (8 * i))) {
      fail("bad FCS", fcs);
      ++frames_;
      return false;
    }

  // Ethernet
  if (address_ && get48(frame, 0) != address_->destination_mac)
    fail("destination MAC", get48(frame, 0));
  if (address_ && get48(frame, 6) != address_->source_mac)
    fail("source MAC", get48(frame, 6));
  if (get16(frame, 12) != 0x0800)
    fail("EtherType", get16(frame, 12));

  // IPv4
  const uint32_t count = frame[HEADER_OFFSET + 2];
  if (frame[IP_OFFSET] != 0x45)
    fail("version and IHL", frame[IP_OFFSET]);
  if (get16(frame, IP_OFFSET + 2) != 36 + DELTA_BYTES * count)
    fail("IPv4 total length", get16(frame, IP_OFFSET + 2));
  if (get16(frame, IP_OFFSET + 4) != 0)
    fail("IPv4 identification", get16(frame, IP_OFFSET + 4));
  if (get16(frame, IP_OFFSET + 6) != 0x4000)
    fail("IPv4 flags and offset", get16(frame, IP_OFFSET + 6));
  if (frame[IP_OFFSET + 8] != 64)
    fail("TTL", frame[IP_OFFSET + 8]);
  if (frame[IP_OFFSET + 9] != 17)
    fail("protocol", frame[IP_OFFSET + 9]);
  if (ipv4_checksum(&frame[IP_OFFSET], 20) != 0)
    fail("IPv4 header checksum", get16(frame, IP_OFFSET + 10));
  if (address_ && get32(frame, IP_OFFSET + 12) != address_->source_ip)
    fail("source IP", get32(frame, IP_OFFSET + 12));
  if (address_ && get32(frame, IP_OFFSET + 16) != address_->destination_ip)
    fail("destination IP", get32(frame, IP_OFFSET + 16));

  // UDP
  if (address_ && get16(frame, UDP_OFFSET) != address_->source_port)
    fail("source port", get16(frame, UDP_OFFSET));
  if (address_ && get16(frame, UDP_OFFSET + 2) != address_->destination_port)
    fail("destination port", get16(frame, UDP_OFFSET + 2));
  if (get16(frame, UDP_OFFSET + 4) != 16 + DELTA_BYTES * count)
    fail("UDP length", get16(frame, UDP_OFFSET + 4));
  if (get16(frame, UDP_OFFSET + 6) != 0)
    fail("UDP checksum", get16(frame, UDP_OFFSET + 6));

  // Publish header
  out.port = frame[HEADER_OFFSET + 1];
  out.frame_seq = get32(frame, HEADER_OFFSET + 4);
  if (frame[HEADER_OFFSET] != 1)
    fail("header version", frame[HEADER_OFFSET]);
  if (out.port != port_)
    fail("header port", out.port);
  if (frame[HEADER_OFFSET + 3] != 0)
    fail("header flags", frame[HEADER_OFFSET + 3]);
  if (out.frame_seq != next_seq_)
    fail("frame_seq out of order", out.frame_seq);
  next_seq_ = out.frame_seq + 1;
  ++frames_;
  if (count < 1 || count > uint32_t(MAX_PUBLISH_DELTAS)) {
    fail("delta count", count);
    return false;
  }
  if (size != DELTA_OFFSET + DELTA_BYTES * count + 4) {
    fail("frame length against count", size);
    return false;
  }

  // Deltas
  for (uint32_t i = 0; i < count; ++i) {
    const size_t offset = DELTA_OFFSET + DELTA_BYTES * i;
    const uint32_t high = get16(frame, offset);
    const uint64_t low = uint64_t(get32(frame, offset + 2)) << 32 |
                         get32(frame, offset + 6);
    const uint8_t kind = uint8_t(high >> 14);
    Delta delta;
    delta.kind = kind == uint8_t(DeltaKind::Clear) ? DeltaKind::Clear
                                                   : DeltaKind::Level;
    delta.side = uint8_t(high >> 13 & 0x1);
    delta.map = uint8_t(high >> 7 & 0x3F);
    delta.instrument = uint16_t((high & 0x7F) << 2 | low >> 62);
    delta.price = uint32_t(low >> 34) & PRICE_MAX;
    delta.quantity = int32_t(uint32_t(low >> 3) & PUBLISH_QTY_MAX);
    if (kind != uint8_t(DeltaKind::Level) && kind != uint8_t(DeltaKind::Clear))
      fail("delta kind", kind);
    if (low & 0x7)
      fail("delta reserved bits", low & 0x7);
    out.deltas.push_back(delta);
  }
  return errors_.size() == first_error;
}

// ============================================================================
// Merge sequence extension
// ============================================================================

uint64_t SeqExtender::extend(uint16_t value) {
  const int16_t step = int16_t(uint16_t(value - uint16_t(reference_)));
  uint64_t result = reference_ + uint64_t(int64_t(step));
  if (step < 0 && uint64_t(-int64_t(step)) > reference_)
    result += 1u << SEQ_W;
  reference_ = result;
  if (!started_ || result > highest_)
    highest_ = result;
  started_ = true;
  return result;
}

uint64_t SeqExtender::restart() {
  uint64_t base = ((highest_ >> SEQ_W) + 1) << SEQ_W;
  if (started_ && base - 1 <= highest_)
    base += 1u << SEQ_W;
  reference_ = base;
  return base;
}

}  // namespace cda
