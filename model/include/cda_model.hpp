// ============================================================================
// cda_model.hpp
// Reference model of the depth appliance
// ============================================================================

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <limits>
#include <map>
#include <optional>
#include <string>
#include <utility>
#include <vector>

namespace cda {

// ============================================================================
// Sizes
// ============================================================================

constexpr int NUM_VENUES      = 6;
constexpr int NUM_PUBLISH     = 2;
constexpr int NUM_INSTRUMENTS = 512;
constexpr int NUM_SIDES       = 2;
constexpr int NUM_SLOTS       = 32;
constexpr int TOP_LEVELS      = 10;

constexpr int PRICE_W = 28;
constexpr int QTY_W   = 28;
constexpr int GEN_W   = 4;
constexpr int EPOCH_W = 4;
constexpr int STAMP_W = 14;

// A CORRECT is trusted only while fewer epoch rises than this have passed
constexpr int GROUP_SLOTS = 8;
constexpr int WRAP_LIMIT  = 16;
constexpr int SEQ_W   = 16;
constexpr int COST_W  = 18;

constexpr uint32_t PRICE_MAX       = (1u << PRICE_W) - 1;
constexpr uint32_t QTY_LIMIT       = (1u << QTY_W) - 1;
constexpr uint32_t PUBLISH_QTY_MAX = (1u << 31) - 1;

constexpr int MAX_FEED_RECORDS    = 64;
constexpr int MAX_PUBLISH_DELTAS  = 20;
constexpr int FEED_RECORD_BYTES   = 16;
constexpr int DELTA_BYTES         = 10;
constexpr int MIN_FRAME_BYTES     = 64;
constexpr int MAX_FRAME_BYTES     = 1518;

constexpr int SIDE_BID = 0;
constexpr int SIDE_ASK = 1;

using Bytes = std::vector<uint8_t>;

// ============================================================================
// Codes, as in cda_pkg
// ============================================================================

enum class FeedKind : uint8_t {
  Level      = 0,
  SnapBegin  = 1,
  SnapEnd    = 2,
  Gap        = 3,
  Limit      = 4
};

// record kind byte on the wire
constexpr uint8_t WIRE_LEVEL      = 1;
constexpr uint8_t WIRE_SNAP_BEGIN = 2;
constexpr uint8_t WIRE_SNAP_END   = 3;

enum class OpKind : uint8_t {
  Update  = 0,
  Correct = 1,
  Purge   = 2,
  Read    = 3,
  Clear   = 4,
  Fence   = 5
};

enum class ReadOrigin : uint8_t {
  Refresh = 0,
  Host    = 1,
  Purge   = 2
};

enum class SramRequestKind : uint8_t {
  Update = 0,
  Fence  = 1,
  Purge  = 2
};

enum class DeltaKind : uint8_t {
  Level = 1,
  Clear = 2
};

enum class VenueState : uint8_t {
  Out          = 0,
  WaitSnapshot = 1,
  Snapshot     = 2,
  Live         = 3,
  Drain        = 4,
  Purge        = 5
};

enum class RegisterStatus : uint8_t {
  Ok      = 0,
  Timeout = 1,
  Address = 2,
  State   = 3
};

const char* name(FeedKind kind);
const char* name(OpKind kind);
const char* name(VenueState state);

// ============================================================================
// Wire helpers
// ============================================================================

uint32_t crc32(const uint8_t* data, size_t length);
uint16_t ipv4_checksum(const uint8_t* header, size_t length);
Bytes add_preamble(const Bytes& frame);

// ============================================================================
// Feed frames
// ============================================================================

struct FeedAddress {
  uint64_t destination_mac  = 0;
  uint64_t source_mac       = 0;
  uint32_t destination_ip   = 0;
  uint32_t source_ip        = 0;
  uint16_t destination_port = 0;
  uint16_t source_port      = 0;
};

// Addresses the model uses when a test gives none
FeedAddress default_feed_address(int port);

struct FeedRecord {
  uint8_t  kind       = WIRE_LEVEL;
  uint8_t  side       = 0;
  uint16_t instrument = 0;
  int32_t  raw_price  = 0;
  uint32_t old_qty    = 0;
  uint32_t new_qty    = 0;
};

struct FeedFrame {
  uint8_t  venue     = 0;
  uint32_t first_seq = 0;
  std::vector<FeedRecord> records;
};

// Deliberate faults, all clear for a good frame
struct FeedFaults {
  bool bad_fcs            = false;
  bool bad_ip_checksum    = false;
  bool wrong_mac          = false;
  bool wrong_ip           = false;
  bool wrong_port         = false;
  bool wrong_venue        = false;
  bool wrong_ip_length    = false;
  bool wrong_udp_length   = false;
  bool wrong_version      = false;
  bool wrong_ethertype    = false;
  bool wrong_protocol     = false;
  bool fragment           = false;
  bool ip_options         = false;
  int  count_override     = -1;     // header count byte, -1 keeps the real count
  int  padding            = 0;      // bytes added before the FCS
  int  truncate           = 0;      // bytes removed before the FCS
};

Bytes encode_feed_frame(const FeedFrame& frame, const FeedAddress& address,
                        const FeedFaults& faults = FeedFaults{});

// ============================================================================
// Feed port acceptance and sequence check
// ============================================================================

// FIFO entry. A LIMIT marker keeps side, instrument and price, and the
// other markers carry only kind and record_seq.
struct FeedEntry {
  FeedKind kind       = FeedKind::Level;
  uint8_t  side       = 0;
  uint16_t instrument = 0;
  int32_t  raw_price  = 0;
  uint32_t old_qty    = 0;
  uint32_t new_qty    = 0;
  uint32_t record_seq = 0;
};

// Compares kind and record_seq of a marker, every field of a LEVEL entry
bool same_entry(const FeedEntry& a, const FeedEntry& b);
std::string to_string(const FeedEntry& entry);

enum class FrameVerdict : uint8_t {
  Accepted,
  RxError,
  RxFcs,
  RxFiltered,
  RxMalformed,
  RxFifoFull
};

const char* name(FrameVerdict verdict);

struct FeedCounters {
  uint32_t rx_frames     = 0;
  uint32_t rx_error      = 0;
  uint32_t rx_fcs        = 0;
  uint32_t rx_filtered   = 0;
  uint32_t rx_malformed  = 0;
  uint32_t rx_records    = 0;
  uint32_t rx_duplicate  = 0;
  uint32_t rx_gap        = 0;
  uint32_t rx_limit      = 0;
  uint32_t rx_bad_record = 0;
  uint32_t rx_fifo_full  = 0;
};

class FeedPort {
 public:
  FeedPort(int port, const FeedAddress& address);

  // The frame runs from destination MAC to FCS. A bad preamble or SFD, or
  // RX_ER during the frame, is passed as line_error.
  FrameVerdict receive(const Bytes& frame, bool line_error = false,
                       size_t fifo_space = std::numeric_limits<size_t>::max());

  std::vector<FeedEntry> take_entries();
  const std::deque<FeedEntry>& fifo() const { return fifo_; }

  void reset();
  void set_address(const FeedAddress& address) { address_ = address; }

  int  port() const { return port_; }
  bool synchronized() const { return synchronized_; }
  uint32_t expected_seq() const { return expected_seq_; }
  const FeedCounters& counters() const { return counters_; }

 private:
  int port_;
  FeedAddress address_;
  bool synchronized_ = false;
  uint32_t expected_seq_ = 0;
  FeedCounters counters_;
  std::deque<FeedEntry> fifo_;
};

// ============================================================================
// Adjustment
// ============================================================================

class CostTable {
 public:
  CostTable();

  void write(int venue, int instrument, int side, int32_t cost);
  int32_t cost(int venue, int instrument, int side) const;

  // nullopt when the adjusted price is outside 0 to PRICE_MAX
  std::optional<uint32_t> adjust(int venue, int instrument, int side,
                                 int32_t raw_price) const;

  static int32_t from_register(uint32_t value);
  static bool write_allowed(VenueState state);

 private:
  std::vector<int32_t> costs_;
};

// ============================================================================
// Engine op, completion and SRAM request
// ============================================================================

struct EngineOp {
  OpKind     kind        = OpKind::Fence;
  uint64_t   merge_seq   = 0;
  uint8_t    venue       = 0;
  uint8_t    side        = 0;
  uint16_t   instrument  = 0;
  uint32_t   price       = 0;       // UPDATE
  uint32_t   old_qty     = 0;       // UPDATE
  uint32_t   new_qty     = 0;       // UPDATE
  uint8_t    slot        = 0;       // CORRECT
  uint8_t    generation  = 0;       // CORRECT
  uint8_t    epoch       = 0;       // CORRECT
  uint16_t   stamp       = 0;       // CORRECT
  int32_t    amount      = 0;       // CORRECT
  ReadOrigin origin      = ReadOrigin::Refresh;
  std::array<uint32_t, NUM_SLOTS> purge_words{};
};

EngineOp make_update(int venue, int side, int instrument, uint32_t price,
                     uint32_t old_qty, uint32_t new_qty);
EngineOp make_correct(int side, int instrument, int slot, int generation,
                      int32_t amount, int epoch = 0, int stamp = 0);
EngineOp make_purge(int venue, int side, int instrument,
                    const std::array<uint32_t, NUM_SLOTS>& words);
EngineOp make_read(int side, int instrument, ReadOrigin origin);
EngineOp make_clear(int side, int instrument);
EngineOp make_fence(int venue, int side);

// Adjusted UPDATE of a LEVEL entry, empty when out of range
std::optional<EngineOp> make_update(const CostTable& costs, int venue,
                                    const FeedEntry& entry);

std::string to_string(const EngineOp& op);

struct Level {
  uint32_t price    = 0;
  int32_t  quantity = 0;
  uint8_t  map      = 0;
  bool     valid    = false;
  uint8_t  rank     = 0;
};

bool operator==(const Level& a, const Level& b);
bool operator!=(const Level& a, const Level& b);

struct Slot {
  Level   level;
  uint8_t generation = 0;
};

using TopTen = std::array<Level, TOP_LEVELS>;

// The quantity is the raw aggregate and can be negative. 0 means removal.
struct Delta {
  DeltaKind kind       = DeltaKind::Level;
  uint8_t   side       = 0;
  uint16_t  instrument = 0;
  uint32_t  price      = 0;
  int32_t   quantity   = 0;
  uint8_t   map        = 0;
};

bool operator==(const Delta& a, const Delta& b);
bool operator!=(const Delta& a, const Delta& b);

// Wire form, with a negative quantity published as 0
Delta published(const Delta& delta);
std::string to_string(const Delta& delta);

struct Completion {
  OpKind     kind       = OpKind::Fence;
  uint64_t   merge_seq  = 0;
  uint8_t    side       = 0;
  uint16_t   instrument = 0;
  ReadOrigin origin     = ReadOrigin::Refresh;
  std::vector<Delta> deltas;        // UPDATE, CORRECT
  TopTen     levels{};              // PURGE, READ, CLEAR, ranks 0 to 9 after the op
  bool       changed    = false;    // PURGE, READ, CLEAR
};

std::string to_string(const Completion& completion);

struct SramRequest {
  SramRequestKind kind       = SramRequestKind::Update;
  uint8_t         venue      = 0;
  uint8_t         side       = 0;
  uint16_t        instrument = 0;
  uint8_t         slot       = 0;
  uint8_t         generation = 0;
  uint8_t         epoch      = 0;
  uint16_t        stamp      = 0;
  bool            bit_set    = false;
  uint32_t        old_qty    = 0;
  uint32_t        new_qty    = 0;
};

bool operator==(const SramRequest& a, const SramRequest& b);
std::string to_string(const SramRequest& request);

struct EngineResult {
  Completion completion;
  std::optional<SramRequest> request;
  bool depth_drop     = false;
  bool correct_stale  = false;
  bool correct_unsure = false;
};

// ============================================================================
// Ladders
// ============================================================================

// One change of the top ten of a side, kept for top_ten_at
struct HistoryEntry {
  uint64_t merge_seq = 0;
  OpKind   kind      = OpKind::Update;   // Clear also stands for a reset
  TopTen   top_ten{};
  std::vector<Delta> deltas;             // UPDATE and CORRECT deltas of the op
  bool     must_publish = false;         // deltas, or a change a refresh must show
};

struct OpRecord {
  uint64_t   merge_seq  = 0;
  OpKind     kind       = OpKind::Fence;
  uint8_t    side       = 0;
  uint16_t   instrument = 0;
  ReadOrigin origin     = ReadOrigin::Refresh;
};

class Ladders {
 public:
  Ladders();

  // merge_seq must increase from op to op
  EngineResult apply(const EngineOp& op);

  // Engine reset. Every side that held levels gets a Clear history entry
  // at first_seq - 1.
  void reset(uint64_t first_seq, bool keep_generations = false);

  const std::array<Slot, NUM_SLOTS>& slots(int instrument, int side) const;
  std::vector<Level> levels(int instrument, int side) const;   // rank order
  TopTen top_ten(int instrument, int side) const;
  TopTen top_ten_at(int instrument, int side, uint64_t merge_seq) const;

  const std::vector<HistoryEntry>& history(int instrument, int side) const;
  std::optional<OpRecord> op_at(uint64_t merge_seq) const;
  std::optional<uint64_t> last_seq() const;

  // Drops history older than merge_seq, keeping the state in force then
  void prune(uint64_t merge_seq);

  // Wrap epoch of a group of eight slots, and the count of ops of an engine
  // that raised an epoch
  uint8_t  epoch(int instrument, int side, int group) const;
  uint32_t wrap_count(int side) const { return wrap_counts_.at(size_t(side)); }

  uint32_t depth_drop_count()     const { return depth_drop_count_; }
  uint32_t correct_stale_count()  const { return correct_stale_count_; }
  uint32_t correct_unsure_count() const { return correct_unsure_count_; }
  uint32_t op_count()             const { return op_count_; }

 private:
  struct Side {
    std::array<Slot, NUM_SLOTS> slots{};
    std::array<uint8_t, NUM_SLOTS / GROUP_SLOTS> epochs{};
    std::vector<HistoryEntry> history;
  };

  Side& side_of(int instrument, int side);
  const Side& side_of(int instrument, int side) const;

  std::vector<Side> sides_;
  std::deque<OpRecord> operations_;
  std::optional<uint64_t> last_seq_;
  std::array<uint32_t, NUM_SIDES> wrap_counts_{};
  uint32_t depth_drop_count_     = 0;
  uint32_t correct_stale_count_  = 0;
  uint32_t correct_unsure_count_ = 0;
  uint32_t op_count_             = 0;
};

// Consumer view of a top ten, the levels with a published quantity above 0
using SideView = std::map<uint32_t, std::pair<uint32_t, uint8_t>>;
SideView view_of(const TopTen& top_ten);

// ============================================================================
// SRAM
// ============================================================================

constexpr uint32_t SRAM_WORDS = 1u << 20;

enum class WordStatus : uint8_t {
  Clean,
  Corrected,
  Uncorrectable
};

struct DecodedWord {
  uint32_t   data     = 0;
  WordStatus status   = WordStatus::Clean;
  uint32_t   syndrome = 0;
};

struct SramResult {
  bool     mismatch      = false;
  bool     corrected     = false;
  bool     uncorrectable = false;
  uint32_t stored        = 0;            // decoded word before the write
  std::optional<EngineOp> correct;       // CORRECT op for the merge
};

struct PurgeRead {
  std::array<uint32_t, NUM_SLOTS> words{};
  int  corrected     = 0;
  bool uncorrectable = false;
};

struct SramCounters {
  uint32_t sram_requests      = 0;
  uint32_t sram_mismatch      = 0;
  uint32_t sram_corrected     = 0;
  uint32_t sram_uncorrectable = 0;
  uint32_t sram_purge_reads   = 0;
};

class Sram {
 public:
  Sram();

  static uint32_t address(int venue, int instrument, int side, int slot);
  static uint64_t encode(uint32_t quantity);
  static DecodedWord decode(uint64_t word);

  uint64_t word(uint32_t address) const { return words_.at(address); }
  void write_word(uint32_t address, uint64_t word);
  void write(uint32_t address, uint32_t quantity);
  void flip(uint32_t address, uint64_t mask);
  void fill(uint64_t word);

  SramResult update(const SramRequest& request);
  PurgeRead purge_read(int venue, int instrument, int side);

  const SramCounters& counters() const { return counters_; }

 private:
  std::vector<uint64_t> words_;
  SramCounters counters_;
};

// ============================================================================
// Venue states
// ============================================================================

struct VenueTransition {
  VenueState from       = VenueState::Out;
  VenueState to         = VenueState::Out;
  bool       send_fence = false;
  bool       join_sweep = false;
};

class VenueStates {
 public:
  VenueStates();

  VenueState state(int venue) const { return venues_.at(venue).state; }
  bool accepts(int venue) const;
  bool waiting(int venue) const;
  bool enabled(int venue) const { return venues_.at(venue).enable; }
  bool port_fault(int venue) const { return venues_.at(venue).port_fault; }

  // Events
  VenueTransition set_enable(int venue, bool enable);
  VenueTransition set_port_fault(int venue, bool fault);
  VenueTransition marker(int venue, FeedKind kind);
  VenueTransition fault(int venue);
  VenueTransition fence_done(int venue);
  VenueTransition sweep_done(int venue);

  // Engine or SRAM reset, or an uncorrectable word
  void clear_all();

  // Registers
  uint32_t state_register() const;
  uint32_t status_register() const;
  void clear_status(uint32_t mask);
  uint32_t snapshot_ignored_count() const { return snapshot_ignored_count_; }

 private:
  struct Venue {
    VenueState state      = VenueState::Out;
    bool       enable     = false;
    bool       port_fault = false;
    bool       fault_latched    = false;
    bool       snapshot_ignored = false;
  };

  VenueTransition move(int venue, VenueState to);

  std::array<Venue, NUM_VENUES> venues_{};
  uint32_t snapshot_ignored_count_ = 0;
};

// ============================================================================
// Merge sequence numbers
// ============================================================================

class SeqExtender {
 public:
  explicit SeqExtender(uint64_t start = 0) : reference_(start) {}

  // Nearest 64-bit number to the previous one with these low 16 bits
  uint64_t extend(uint16_t value);

  // After a clk_eng reset the 16-bit count starts again at 0, and the next
  // value maps above every number returned so far.
  uint64_t restart();

  uint64_t highest() const { return highest_; }

 private:
  uint64_t reference_;
  uint64_t highest_ = 0;
  bool     started_ = false;
};

// ============================================================================
// Publish frames
// ============================================================================

struct PublishAddress {
  uint64_t destination_mac  = 0;
  uint64_t source_mac       = 0;
  uint32_t source_ip        = 0;
  uint32_t destination_ip   = 0;
  uint16_t source_port      = 0;
  uint16_t destination_port = 0;
};

struct PublishFrame {
  uint8_t  port      = 0;
  uint32_t frame_seq = 0;
  std::vector<Delta> deltas;
};

Bytes encode_publish_frame(const PublishFrame& frame,
                           const PublishAddress& address);

class PublishDecoder {
 public:
  explicit PublishDecoder(int port);

  // Addresses are checked only once set
  void set_address(const PublishAddress& address);

  // The frame runs from destination MAC to FCS. Any fault returns false.
  bool decode(const Bytes& frame, PublishFrame& out);

  // After a clk_tx reset the next frame_seq is 0
  void reset() { next_seq_ = 0; }

  // A frame cut by a reset still takes its frame_seq
  void skip() { ++next_seq_; }

  // A frame cut short on the wire still used its frame_seq
  void skip(uint32_t frame_seq) { next_seq_ = frame_seq + 1; }

  uint32_t next_seq() const { return next_seq_; }
  uint32_t frames() const { return frames_; }
  const std::vector<std::string>& errors() const { return errors_; }

 private:
  int port_;
  std::optional<PublishAddress> address_;
  uint32_t next_seq_ = 0;
  uint32_t frames_   = 0;
  std::vector<std::string> errors_;
};

// ============================================================================
// Consumer book and conflation check
// ============================================================================

class ConsumerBook {
 public:
  ConsumerBook();

  void apply(const Delta& delta);
  const SideView& side(int instrument, int side) const;
  uint32_t missing_removals() const { return missing_removals_; }

 private:
  std::vector<SideView> sides_;
  uint32_t missing_removals_ = 0;
};

class ConflationChecker {
 public:
  explicit ConflationChecker(const Ladders& ladders);

  // One published delta with the merge sequence number it shows, in the
  // order of its port. The ops up to that number must have been applied.
  void publish(const Delta& delta, uint64_t merge_seq);

  // Every change up to settled_seq must have been published or refreshed
  void finish(uint64_t settled_seq);

  bool ok() const { return errors_.empty(); }
  const std::vector<std::string>& errors() const { return errors_; }
  const ConsumerBook& book() const { return book_; }

  uint64_t deltas()    const { return deltas_; }
  uint64_t refreshes() const { return refreshes_; }
  uint64_t replaced()  const { return replaced_; }

 private:
  struct Group {
    bool     open    = false;
    uint64_t tag     = 0;
    bool     refresh = false;
    uint8_t  side    = 0;
    size_t   matched = 0;
  };

  void open_group(int instrument, const Delta& delta, uint64_t merge_seq);
  void close_group(int instrument);
  void fail(const std::string& message);

  const Ladders& ladders_;
  ConsumerBook book_;
  std::vector<Group> groups_;
  std::vector<uint64_t> accounted_;      // per side, changes below are done
  std::vector<uint64_t> last_tags_;
  std::vector<std::string> errors_;
  uint64_t deltas_    = 0;
  uint64_t refreshes_ = 0;
  uint64_t replaced_  = 0;
};

}  // namespace cda
