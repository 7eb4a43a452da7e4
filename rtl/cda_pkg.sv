// ============================================================================
// cda_pkg.sv
// Shared types, sizes and codes
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
package cda_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NUM_VENUES      = 6;
  localparam int NUM_PUBLISH     = 2;
  localparam int NUM_INSTRUMENTS = 512;
  localparam int NUM_SLOTS       = 32;
  localparam int TOP_LEVELS      = 10;

  localparam int PRICE_W  = 28;
  localparam int QTY_W    = 28;     // venue quantity, limit 2^28 - 1
  localparam int AGG_W    = 32;     // signed aggregate
  localparam int INSTR_W  = 9;
  localparam int VENUE_W  = 3;
  localparam int SLOT_W   = 5;
  localparam int GEN_W    = 4;
  localparam int EPOCH_W  = 4;      // generation wraps of a slot group
  localparam int STAMP_W  = 14;     // wrap count of an engine
  localparam int SEQ_W    = 16;     // merge sequence number, wraps
  localparam int COST_W   = 18;

  localparam logic [QTY_W-1:0] QTY_LIMIT = '1;

  // ==========================================================================
  // Feed port FIFO entry
  // ==========================================================================

  typedef enum logic [2:0] {
    FEED_LEVEL      = 3'd0,
    FEED_SNAP_BEGIN = 3'd1,
    FEED_SNAP_END   = 3'd2,
    FEED_GAP        = 3'd3,
    FEED_LIMIT      = 3'd4
  } feed_kind_e;

  typedef struct packed {
    feed_kind_e               kind;
    logic                     side;
    logic [INSTR_W-1:0]       instrument;
    logic signed [31:0]       raw_price;
    logic [QTY_W-1:0]         old_qty;
    logic [QTY_W-1:0]         new_qty;
    logic [31:0]              record_seq;
  } feed_record_t;                                  // 133 bits

  // ==========================================================================
  // Engine op
  // ==========================================================================

  typedef enum logic [2:0] {
    OP_UPDATE  = 3'd0,
    OP_CORRECT = 3'd1,
    OP_PURGE   = 3'd2,
    OP_READ    = 3'd3,
    OP_CLEAR   = 3'd4,
    OP_FENCE   = 3'd5
  } op_kind_e;

  // READ and PURGE origin, returned with the completion. Of the PURGE pairs
  // that a sweep issues together for one instrument, only the last one makes
  // the instrument's refresh.
  typedef enum logic [1:0] {
    READ_REFRESH = 2'd0,
    READ_HOST    = 2'd1,
    PURGE_LAST   = 2'd2,
    PURGE_EARLY  = 2'd3
  } read_origin_e;

  typedef struct packed {
    op_kind_e                 kind;
    logic [SEQ_W-1:0]         merge_seq;
    logic [VENUE_W-1:0]       venue;
    logic                     side;
    logic [INSTR_W-1:0]       instrument;
    logic [PRICE_W-1:0]       price;          // UPDATE
    logic [QTY_W-1:0]         old_qty;        // UPDATE
    logic [QTY_W-1:0]         new_qty;        // UPDATE
    logic [SLOT_W-1:0]        slot;           // CORRECT
    logic [GEN_W-1:0]         generation;     // CORRECT
    logic [EPOCH_W-1:0]       epoch;          // CORRECT
    logic [STAMP_W-1:0]       stamp;          // CORRECT
    logic signed [AGG_W-1:0]  amount;         // CORRECT
    logic                     purge_buffer;   // PURGE: which word buffer
    read_origin_e             origin;         // READ
  } engine_op_t;

  // ==========================================================================
  // Level record, as stored in the ladder RAMs
  // ==========================================================================

  typedef struct packed {
    logic [PRICE_W-1:0]       price;
    logic signed [AGG_W-1:0]  quantity;
    logic [NUM_VENUES-1:0]    map;
    logic                     valid;
    logic [SLOT_W-1:0]        rank;
  } level_t;                                        // 72 bits

  // ==========================================================================
  // Completion beat, engine to delta unit
  // ==========================================================================

  // One op gives one or more beats, the last with last set. UPDATE and
  // CORRECT give one beat per delta (one empty beat when there is none).
  // PURGE, READ and CLEAR give ten beats, rank 0 to 9.
  typedef struct packed {
    op_kind_e                 kind;
    logic [SEQ_W-1:0]         merge_seq;
    logic                     side;
    logic [INSTR_W-1:0]       instrument;
    read_origin_e             origin;
    logic                     last;
    logic                     changed;        // PURGE, READ, CLEAR
    logic                     level_valid;
    logic [PRICE_W-1:0]       price;
    logic signed [AGG_W-1:0]  quantity;       // raw aggregate, 0 for removal
    logic [NUM_VENUES-1:0]    map;
  } completion_t;

  // ==========================================================================
  // SRAM request, engine to controller
  // ==========================================================================

  typedef enum logic [1:0] {
    SREQ_UPDATE = 2'd0,
    SREQ_FENCE  = 2'd1,
    SREQ_PURGE  = 2'd2      // read 32 words of one venue and ladder
  } sram_req_kind_e;

  typedef struct packed {
    sram_req_kind_e           kind;
    logic [VENUE_W-1:0]       venue;
    logic                     side;
    logic [INSTR_W-1:0]       instrument;
    logic [SLOT_W-1:0]        slot;
    logic [GEN_W-1:0]         generation;
    logic [EPOCH_W-1:0]       epoch;
    logic [STAMP_W-1:0]       stamp;
    logic                     bit_set;
    logic [QTY_W-1:0]         old_qty;
    logic [QTY_W-1:0]         new_qty;
    logic                     purge_buffer;
  } sram_request_t;

  // ==========================================================================
  // SRAM return stream, controller to clk_eng
  // ==========================================================================

  typedef enum logic [2:0] {
    SRET_CORRECT      = 3'd0,
    SRET_FENCE_DONE   = 3'd1,
    SRET_PURGE_WORD   = 3'd2,
    SRET_MISMATCH     = 3'd3,
    SRET_UNCORRECTABLE= 3'd4
  } sram_ret_kind_e;

  // The amount is 29 bits, enough for o - word. With the 14-bit stamp an
  // entry is 74 bits, so the return FIFO takes three block RAMs
  typedef struct packed {
    sram_ret_kind_e           kind;
    logic [VENUE_W-1:0]       venue;
    logic                     side;
    logic [INSTR_W-1:0]       instrument;
    logic [SLOT_W-1:0]        slot;
    logic [GEN_W-1:0]         generation;
    logic [EPOCH_W-1:0]       epoch;
    logic [STAMP_W-1:0]       stamp;
    logic signed [QTY_W:0]    amount;         // CORRECT amount or purge word
    logic                     purge_buffer;
    logic                     last;           // last purge word of a ladder
  } sram_return_t;                                  // 74 bits

  // ==========================================================================
  // Publish delta, 10 bytes on the wire, most significant byte first
  // ==========================================================================

  localparam logic [1:0] PUBLISH_LEVEL = 2'd1;
  localparam logic [1:0] PUBLISH_CLEAR = 2'd2;

  typedef struct packed {
    logic [1:0]               kind;
    logic                     side;
    logic [NUM_VENUES-1:0]    map;
    logic [INSTR_W-1:0]       instrument;
    logic [PRICE_W-1:0]       price;
    logic [30:0]              quantity;
    logic [2:0]               reserved;
  } publish_delta_t;                                // 80 bits

  // ==========================================================================
  // Register bus, one per clock domain after the bridge crossing
  // ==========================================================================

  typedef enum logic [1:0] {
    STATUS_OK      = 2'd0,
    STATUS_TIMEOUT = 2'd1,
    STATUS_ADDRESS = 2'd2,
    STATUS_STATE   = 2'd3
  } reg_status_e;

  // ==========================================================================
  // Venue states
  // ==========================================================================

  typedef enum logic [2:0] {
    VENUE_OUT           = 3'd0,
    VENUE_WAIT_SNAPSHOT = 3'd1,
    VENUE_SNAPSHOT      = 3'd2,
    VENUE_LIVE          = 3'd3,
    VENUE_DRAIN         = 3'd4,
    VENUE_PURGE         = 3'd5
  } venue_state_e;

endpackage
/* verilator lint_on UNUSEDPARAM */
