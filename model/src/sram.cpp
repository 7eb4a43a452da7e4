// ============================================================================
// sram.cpp
// Venue word store with SECDED words
// ============================================================================

#include "cda_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace cda {

namespace {

constexpr int DATA_BITS  = 28;
constexpr int CHECK_BITS = 6;
constexpr int CODE_BITS  = DATA_BITS + CHECK_BITS;

constexpr uint64_t DATA_MASK = (1ull << DATA_BITS) - 1;
constexpr uint64_t WORD_MASK = (1ull << 36) - 1;

// Code positions of data bits 0 to 27, skipping the powers of two
constexpr std::array<uint32_t, DATA_BITS> data_positions() {
  std::array<uint32_t, DATA_BITS> positions{};
  int bit = 0;
  for (uint32_t position = 1; position <= CODE_BITS; ++position)
    if ((position & (position - 1)) != 0)
      positions[bit++] = position;
  return positions;
}

constexpr auto DATA_POSITIONS = data_positions();

uint32_t parity(uint64_t value) {
  return uint32_t(__builtin_popcountll(value) & 1);
}

}  // namespace

// ============================================================================
// Word code
// ============================================================================

uint32_t Sram::address(int venue, int instrument, int side, int slot) {
  if (venue < 0 || venue >= NUM_VENUES || instrument < 0 ||
      instrument >= NUM_INSTRUMENTS || side < 0 || side >= NUM_SIDES ||
      slot < 0 || slot >= NUM_SLOTS)
    throw std::invalid_argument("SRAM address field out of range");
  return (uint32_t(venue) << 15) | (uint32_t(instrument) << 6) |
         (uint32_t(side) << 5) | uint32_t(slot);
}

uint64_t Sram::encode(uint32_t quantity) {
  const uint64_t data = quantity & DATA_MASK;
  uint64_t check = 0;
  for (int k = 0; k < CHECK_BITS; ++k) {
    uint32_t bit = 0;
    for (int i = 0; i < DATA_BITS; ++i)
      if ((DATA_POSITIONS[i] >> k) & 1)
        bit ^= uint32_t((data >> i) & 1);
    check |= uint64_t(bit) << k;
  }
  const uint64_t code = data | (check << DATA_BITS);
  return code | (uint64_t(parity(code)) << CODE_BITS);
}

DecodedWord Sram::decode(uint64_t word) {
  DecodedWord decoded;
  uint64_t data = word & DATA_MASK;
  const uint64_t check = (word >> DATA_BITS) & ((1u << CHECK_BITS) - 1);

  // Syndrome over data and check positions
  uint32_t syndrome = 0;
  for (int i = 0; i < DATA_BITS; ++i)
    if ((data >> i) & 1)
      syndrome ^= DATA_POSITIONS[i];
  for (int k = 0; k < CHECK_BITS; ++k)
    if ((check >> k) & 1)
      syndrome ^= 1u << k;
  const uint32_t odd = parity(word & ((1ull << (CODE_BITS + 1)) - 1));
  decoded.syndrome = syndrome;

  // Classify
  if (syndrome == 0) {
    decoded.status = odd ? WordStatus::Corrected : WordStatus::Clean;
  } else if (!odd || syndrome > uint32_t(CODE_BITS)) {
    decoded.status = WordStatus::Uncorrectable;
  } else {
    decoded.status = WordStatus::Corrected;
    for (int i = 0; i < DATA_BITS; ++i)
      if (DATA_POSITIONS[i] == syndrome)
        data ^= 1ull << i;
  }
  decoded.data = uint32_t(data);
  return decoded;
}

// ============================================================================
// Store
// ============================================================================

Sram::Sram() : words_(SRAM_WORDS, encode(0)) {}

void Sram::write_word(uint32_t address, uint64_t word) {
  words_.at(address) = word & WORD_MASK;
}

void Sram::write(uint32_t address, uint32_t quantity) {
  words_.at(address) = encode(quantity);
}

void Sram::flip(uint32_t address, uint64_t mask) {
  words_.at(address) ^= mask & WORD_MASK;
}

void Sram::fill(uint64_t word) {
  std::fill(words_.begin(), words_.end(), word & WORD_MASK);
}

SramResult Sram::update(const SramRequest& request) {
  SramResult result;
  ++counters_.sram_requests;
  if (request.kind == SramRequestKind::Purge)
    throw std::invalid_argument("purge requests go through purge_read");
  if (request.kind == SramRequestKind::Fence)
    return result;

  const uint32_t at = address(request.venue, request.instrument, request.side,
                              request.slot);

  // Read and compare only while the venue held the level
  if (request.bit_set) {
    const DecodedWord decoded = decode(words_[at]);
    result.stored = decoded.data;
    if (decoded.status == WordStatus::Uncorrectable) {
      result.uncorrectable = true;
      ++counters_.sram_uncorrectable;
    } else {
      if (decoded.status == WordStatus::Corrected) {
        result.corrected = true;
        ++counters_.sram_corrected;
      }
      if (decoded.data != request.old_qty) {
        result.mismatch = true;
        ++counters_.sram_mismatch;
        result.correct = make_correct(
            request.side, request.instrument, request.slot, request.generation,
            int32_t(request.old_qty) - int32_t(decoded.data), request.epoch,
            request.stamp);
      }
    }
  }

  words_[at] = encode(request.new_qty);
  return result;
}

PurgeRead Sram::purge_read(int venue, int instrument, int side) {
  PurgeRead read;
  ++counters_.sram_requests;
  ++counters_.sram_purge_reads;
  for (int slot = 0; slot < NUM_SLOTS; ++slot) {
    const DecodedWord decoded =
        decode(words_[address(venue, instrument, side, slot)]);
    read.words[slot] = decoded.data;
    if (decoded.status == WordStatus::Corrected) {
      ++read.corrected;
      ++counters_.sram_corrected;
    } else if (decoded.status == WordStatus::Uncorrectable) {
      read.uncorrectable = true;
      ++counters_.sram_uncorrectable;
    }
  }
  return read;
}

}  // namespace cda
