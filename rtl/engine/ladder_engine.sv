// ============================================================================
// ladder_engine.sv
// One-op-at-a-time slot ladder engine, one side
// ============================================================================

// The unit testbench compiles only this file of the engine, so the helper
// package and modules live here.
/* verilator lint_off DECLFILENAME */
package engine_slot_pkg;
  import cda_pkg::*;

  localparam int GROUPS      = 4;
  localparam int GROUP_SLOTS = NUM_SLOTS / GROUPS;
  localparam int HALVES      = 2;
  localparam int HALF_SLOTS  = GROUP_SLOTS / HALVES;
  localparam int PICK_W      = $clog2(HALF_SLOTS);

  // A purge closes up its ranks one block of eight ranks a cycle
  localparam int BLOCK_RANKS = 8;
  localparam int BLOCKS      = NUM_SLOTS / BLOCK_RANKS;
  localparam int BLOCK_W     = $clog2(BLOCKS);
  localparam int OFFSET_W    = $clog2(BLOCK_RANKS);

  localparam int WALK_W      = $clog2(TOP_LEVELS);

  // The low write lane of a level holds rank, valid and the low map bits, so
  // a rank change never rewrites price or quantity. The top lane holds the
  // upper 27 price bits, which change only when a level is placed.
  localparam int LOW_LANE = 9;
  localparam int TOP_LANE = 27;
  localparam int MAP_LOW  = LOW_LANE - 1 - SLOT_W;

  localparam logic [SLOT_W-1:0] TOP_RANK  = SLOT_W'(TOP_LEVELS);
  localparam logic [SLOT_W-1:0] EDGE_RANK = SLOT_W'(TOP_LEVELS - 1);
  localparam logic [SLOT_W-1:0] LAST_RANK = SLOT_W'(NUM_SLOTS - 1);

  typedef enum logic [1:0] {
    KEY_NONE   = 2'd0,
    KEY_MATCH  = 2'd1,
    KEY_RANK   = 2'd2,
    KEY_SELECT = 2'd3
  } key_mode_e;

  typedef struct packed {
    key_mode_e                mode;
    logic [SLOT_W-1:0]        rank;
  } key_t;

  // Op fields held for the slots
  typedef struct packed {
    logic                     update;
    logic                     correct;
    logic                     purge;
    logic [PRICE_W-1:0]       price;
    logic [NUM_VENUES-1:0]    mask;
    logic                     new_nonzero;
    logic [GEN_W-1:0]         generation;
  } slot_op_t;

  typedef struct packed {
    slot_op_t                 slot;
    logic signed [AGG_W-1:0]  set_addend;
    logic signed [AGG_W-1:0]  clear_addend;
  } group_op_t;

  typedef struct packed {
    logic                     write;
    logic                     all;
    logic                     clear;
    logic                     insert;
    logic                     deleting;
    logic                     place;
    logic                     close;
    logic [SLOT_W-1:0]        rank;
    logic                     valid;
  } write_t;

  typedef struct packed {
    logic                     valid;
    logic                     better;
    logic                     match;
    logic                     top;
    logic                     worst;
    logic                     member;
    logic                     emptied;
  } slot_flags_t;

  // Per-group reduction of the slot flags for the central decision
  typedef struct packed {
    logic                     hit;
    logic                     full;
    logic                     any_valid;
    logic                     blocked;
    logic                     only_hit;
    logic                     matched_top;
    logic                     purge_top;
  } summary_t;

  // Decision bits that pick the selected slot of an update write
  typedef struct packed {
    logic                     clear;
    logic                     hit;
    logic                     insert;
    logic                     full;
  } choice_t;

  typedef struct packed {
    logic                     found;
    logic                     member;
    logic [SLOT_W-1:0]        slot;
    logic [GEN_W-1:0]         generation;
    logic [PRICE_W-1:0]       price;
    logic signed [AGG_W-1:0]  quantity;
    logic [NUM_VENUES-1:0]    map;
  } bus_t;

  // Purge word pick, one slot of each half of a group a cycle
  typedef struct packed {
    logic                     valid;
    logic [PICK_W-1:0]        index;
  } pick_t;

  // Purge close-up, asking for the deleted ranks of one block
  typedef struct packed {
    logic                     valid;
    logic [BLOCK_W-1:0]       block;
  } lane_t;

  // Purge close-up, new rank of the first kept rank of a block and the
  // kept ranks of the block
  typedef struct packed {
    logic                     valid;
    logic [BLOCK_W-1:0]       block;
    logic [SLOT_W-1:0]        base;
    logic [BLOCK_RANKS-1:0]   kept;
  } scatter_t;


  typedef struct packed {
    logic                     level_valid;
    logic [PRICE_W-1:0]       price;
    logic signed [AGG_W-1:0]  quantity;
    logic [NUM_VENUES-1:0]    map;
  } beat_level_t;

endpackage
/* verilator lint_on DECLFILENAME */

// ============================================================================
// Slot cell
// ============================================================================

module engine_slot
  import cda_pkg::*;
  import engine_slot_pkg::*;
#(
  parameter bit SIDE  = 1'b0,
  parameter int INDEX = 0
) (
  input  logic                    clk_eng,
  input  logic                    rst_eng,

  input  logic [INSTR_W-1:0]      address,
  input  logic                    read,
  input  logic [GEN_W-1:0]        stored_generation,
  input  slot_op_t                group_op,
  input  logic                    named,
  input  key_t                    key,
  input  logic                    key_select,
  input  write_t                  write,
  input  logic                    select,
  input  logic signed [AGG_W-1:0] quantity,
  input  lane_t                   lane,
  input  scatter_t                scatter,

  output slot_flags_t             flags,
  output bus_t                    bus,
  output logic [BLOCK_RANKS-1:0]  deleted,
  output logic [GEN_W-1:0]        next_generation
);

  // ==========================================================================
  // RAM pair and read register
  // ==========================================================================

  logic [$bits(level_t)-1:0] read_word;
  level_t                    level;
  level_t                    write_level;
  logic [GEN_W-1:0]          generation;
  logic                      write_low;
  logic                      write_high;
  logic                      write_top;

  engine_ram #(
    .WIDTH      ($bits(level_t)),
    .LOW_WIDTH  (LOW_LANE),
    .TOP_WIDTH  (TOP_LANE),
    .ADDR_WIDTH (INSTR_W),
    .OUTPUT_REG (1'b0),
    .PRIMITIVE  (1'b1)
  ) ladder_ram (
    .clk           (clk_eng),
    .rst           (rst_eng),
    .read_enable   (read),
    .read_address  (address),
    .read_data     (read_word),
    .write_low     (write_low),
    .write_high    (write_high),
    .write_top     (write_top),
    .write_address (address),
    .write_data    (write_level)
  );

  // The RAM output latch reads once per op and then holds, because a purge
  // keeps keying on the old ranks while it rewrites the RAM. The level
  // register loads from it every cycle. It is kept in the fabric rather
  // than in the block RAM output register, because the compares and the
  // gather bus that it feeds cannot all sit beside the RAM, and a route
  // from the block output to each of them costs more than the register.
  always_ff @(posedge clk_eng) begin
    level <= level_t'(read_word);
  end

  always_ff @(posedge clk_eng) begin
    generation <= stored_generation;
  end

  // ==========================================================================
  // Local op copy
  // ==========================================================================

  // The op fields are copied into every slot a cycle after the group loads
  // them, because the merged group register may sit far across the die from
  // this slot's RAMs. The RAM read takes that cycle anyway. Both blocks are
  // kept, or synthesis merges the 32 copies back into one.
  slot_op_t op;

  (* keep *)
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op.update  <= 1'b0;
      op.correct <= 1'b0;
      op.purge   <= 1'b0;
      op.price   <= '0;
    end else begin
      op.update  <= group_op.update;
      op.correct <= group_op.correct;
      op.purge   <= group_op.purge;
      op.price   <= group_op.price;
    end
  end

  (* keep *)
  always_ff @(posedge clk_eng) begin
    op.mask        <= group_op.mask;
    op.new_nonzero <= group_op.new_nonzero;
    op.generation  <= group_op.generation;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic equal;
  logic better;
  logic venue;
  logic only;
  logic match;

  assign equal  = level.valid && level.price == op.price;
  assign better = level.valid && (SIDE ? level.price < op.price : level.price > op.price);
  assign venue  = (level.map & op.mask) != '0;
  assign only   = (level.map & ~op.mask) == '0;
  assign match  = (op.update && equal) ||
                  (op.correct && named && level.valid && generation == op.generation);

  always_ff @(posedge clk_eng) begin
    flags.valid   <= level.valid;
    flags.better  <= better;
    flags.match   <= match;
    flags.top     <= level.valid && level.rank < TOP_RANK;
    flags.worst   <= level.valid && level.rank == LAST_RANK;
    flags.member  <= level.valid && venue;
    flags.emptied <= level.valid && venue && only;
  end

  // ==========================================================================
  // Gather bus
  // ==========================================================================

  // The key is registered before it gates the record. Left combinational,
  // synthesis copies the price compare into every one of the bus bits.
  logic key_hit;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      key_hit <= 1'b0;
    end else begin
      case (key.mode)
        KEY_MATCH:  key_hit <= match;
        KEY_RANK:   key_hit <= level.valid && level.rank == key.rank;
        KEY_SELECT: key_hit <= key_select;
        default:    key_hit <= 1'b0;
      endcase
    end
  end

  assign bus.found      = key_hit;
  assign bus.member     = key_hit && flags.member;
  assign bus.slot       = key_hit ? SLOT_W'(INDEX) : '0;
  assign bus.generation = key_hit ? generation : '0;
  assign bus.price      = key_hit ? level.price : '0;
  assign bus.quantity   = key_hit ? level.quantity : '0;
  assign bus.map        = key_hit ? level.map : '0;

  // ==========================================================================
  // Purge close-up
  // ==========================================================================

  // A deleted level raises the lane of its rank while its block is asked
  // for. Every slot then takes its new rank from the kept ranks below it.
  // The rank is decoded into its block and lane a cycle after the level
  // register, like the flags, so the close-up sums start from flip-flops
  // rather than from the block RAM output.
  logic [SLOT_W-OFFSET_W-1:0] rank_block;
  logic [BLOCK_RANKS-1:0]     rank_lane;
  logic [SLOT_W-1:0]          closed_rank;

  always_ff @(posedge clk_eng) begin
    rank_block <= level.rank[SLOT_W-1:OFFSET_W];
    rank_lane  <= BLOCK_RANKS'(1) << level.rank[OFFSET_W-1:0];
  end

  assign deleted = lane.valid && flags.emptied && rank_block == lane.block ? rank_lane : '0;

  logic [BLOCK_RANKS-1:0] kept_below;

  assign kept_below = scatter.kept & (rank_lane - 1'b1);

  always_ff @(posedge clk_eng) begin
    if (scatter.valid && rank_block == scatter.block)
      closed_rank <= scatter.base + SLOT_W'($countones(kept_below));
  end

  // ==========================================================================
  // Write back
  // ==========================================================================

  logic place;
  logic grow;
  logic shrink;
  logic rerank;
  logic bump;

  assign place  = select && write.place;
  assign rerank = write.close;
  assign grow   = write.insert && flags.valid && !flags.better;
  assign shrink = write.deleting && flags.valid && !flags.better && !flags.match;
  assign bump   = (write.clear && flags.valid) || (write.deleting && flags.match) ||
                  (write.insert && select && flags.valid) || (op.purge && flags.emptied);

  // Only the quantity comes from the group. Price and map are formed here
  // from the slot's own level and op copy, and the top price lane is written
  // only when a level is placed by an insert or the sweep. A purge writes
  // the quantity lanes of its picked slots first, then the rank lane of
  // every slot at once when it closes up.
  logic                  new_level;
  logic [NUM_VENUES-1:0] kept_map;
  logic [NUM_VENUES-1:0] new_map;

  assign new_level = write.place && write.all;
  assign kept_map  = write.insert ? '0 : level.map;
  assign new_map   = write.valid ? (kept_map & ~op.mask) | (op.new_nonzero ? op.mask : '0) : '0;

  always_comb begin
    write_level.price    = {op.price[PRICE_W-1:1], new_level ? op.price[0] : level.price[0]};
    write_level.quantity = quantity;
    write_level.map      = {new_map[NUM_VENUES-1:MAP_LOW],
                            select || rerank ? new_map[MAP_LOW-1:0] : level.map[MAP_LOW-1:0]};
    write_level.valid    = place ? write.valid
                                 : flags.valid && !write.clear && !(write.deleting && flags.match) &&
                                   !(rerank && flags.emptied);
    if (place)       write_level.rank = write.rank;
    else if (grow)   write_level.rank = level.rank + 1'b1;
    else if (shrink) write_level.rank = level.rank - 1'b1;
    else if (rerank) write_level.rank = closed_rank;
    else             write_level.rank = level.rank;
  end

  assign write_low       = write.write && (write.all || select);
  assign write_high      = write.write && select;
  assign write_top       = write.write && select && new_level;
  assign next_generation = generation + GEN_W'(bump);

endmodule

// ============================================================================
// Group of eight slots
// ============================================================================

module engine_slot_group
  import cda_pkg::*;
  import engine_slot_pkg::*;
#(
  parameter bit SIDE  = 1'b0,
  parameter int GROUP = 0
) (
  input  logic                   clk_eng,
  input  logic                   rst_eng,

  input  logic                   load,
  input  logic                   new_nonzero,
  input  logic signed [AGG_W-1:0] set_addend,
  input  logic signed [AGG_W-1:0] clear_addend,
  // Each group takes only its own fields of the op
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_op_t             op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2*GROUP_SLOTS*QTY_W-1:0] words,
  input  logic                   sweep_write,
  input  logic [INSTR_W-1:0]     sweep_address,
  input  key_t                   next_key,
  input  pick_t                  next_pick,
  input  write_t                 next_write,
  input  logic                   next_local,
  input  logic                   next_picked,
  input  choice_t                choice,
  input  logic                   first_free,
  input  logic [3:0]             counts [GROUPS],
  input  logic [GROUP_SLOTS-1:0] next_select,
  input  lane_t                  next_lane,
  input  scatter_t               next_scatter,
  input  logic                   next_reread,

  output summary_t               summary,
  output logic [EPOCH_W-1:0]     found_epoch,
  output logic                   epoch_differs,
  output logic                   epoch_rise,
  output logic [3:0]             better_count,
  output bus_t                   gathered,
  output logic [BLOCK_RANKS-1:0] deleted
);

  localparam int GENERATION_BITS = GROUP_SLOTS * GEN_W;

  function automatic logic [GROUP_SLOTS-1:0] lowest(logic [GROUP_SLOTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  // ==========================================================================
  // Op and broadcast registers
  // ==========================================================================

  // Synthesis keeps one of the four groups' identical copies, which routes
  // better because the groups' RAMs interleave across the die. Only control
  // state and the price are reset. The sweep writes the price into the top
  // lane, and the other datapath registers are reloaded by every op.
  logic [INSTR_W-1:0]     address;
  group_op_t              group_op;
  logic [GROUP_SLOTS-1:0] named;
  logic                   buffer;
  logic                   loaded;
  logic                   reread;
  key_t                   key;
  write_t                 write;
  write_t                 local_write;
  logic [GROUP_SLOTS-1:0] select;
  logic [GROUP_SLOTS-1:0] local_select;
  logic [GROUP_SLOTS-1:0] key_select;
  lane_t                  lane;
  scatter_t               scatter;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      group_op.slot.update  <= 1'b0;
      group_op.slot.correct <= 1'b0;
      group_op.slot.purge   <= 1'b0;
      group_op.slot.price   <= '0;
      loaded                <= 1'b0;
      reread                <= 1'b0;
      key                   <= '0;
      write.write           <= 1'b0;
      write.all             <= 1'b0;
      write.clear           <= 1'b0;
      write.insert          <= 1'b0;
      write.deleting        <= 1'b0;
      write.place           <= 1'b0;
      write.close           <= 1'b0;
      select                <= '0;
      key_select            <= '0;
      lane.valid            <= 1'b0;
      scatter.valid         <= 1'b0;
    end else begin
      if (load) begin
        group_op.slot.update  <= op.kind == OP_UPDATE;
        group_op.slot.correct <= op.kind == OP_CORRECT;
        group_op.slot.purge   <= op.kind == OP_PURGE;
        group_op.slot.price   <= op.price;
      end

      loaded         <= load;
      reread         <= next_reread;
      key            <= next_key;
      write.write    <= local_write.write;
      write.all      <= local_write.all;
      write.clear    <= local_write.clear;
      write.insert   <= local_write.insert;
      write.deleting <= local_write.deleting;
      write.place    <= local_write.place;
      write.close    <= local_write.close;
      select         <= local_select;
      lane.valid     <= next_lane.valid;
      scatter.valid  <= next_scatter.valid;

      // A purge keys one slot of each half a cycle while its earlier picks
      // are still being written through select
      for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
        key_select[slot] <= next_pick.valid ? PICK_W'(slot % HALF_SLOTS) == next_pick.index
                                            : local_select[slot];
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (sweep_write) address <= sweep_address;
    else if (load)   address <= op.instrument;

    if (load) begin
      group_op.slot.mask        <= op.kind == OP_UPDATE || op.kind == OP_PURGE ?
                                   NUM_VENUES'(1) << op.venue : '0;
      group_op.slot.generation  <= op.generation;
      buffer                    <= op.purge_buffer;
      named                     <= op.kind == OP_CORRECT && op.slot[SLOT_W-1:3] == 2'(GROUP) ?
                                   GROUP_SLOTS'(1) << op.slot[2:0] : '0;
    end

    // The addends follow a cycle later from the central front registers
    if (loaded) begin
      group_op.slot.new_nonzero <= new_nonzero;
      group_op.set_addend       <= set_addend;
      group_op.clear_addend     <= clear_addend;
    end

    write.rank    <= local_write.rank;
    write.valid   <= local_write.valid;
    lane.block    <= next_lane.block;
    scatter.block <= next_scatter.block;
    scatter.base  <= next_scatter.base;
    scatter.kept  <= next_scatter.kept;
  end

  // ==========================================================================
  // Generation RAM
  // ==========================================================================

  // The epoch of the group takes the four spare bits of the word
  logic [GENERATION_BITS+EPOCH_W-1:0] generation_word;
  logic [GENERATION_BITS-1:0]         next_generation_word;
  logic [EPOCH_W-1:0]                 next_epoch;

  engine_ram #(
    .WIDTH      (GENERATION_BITS + EPOCH_W),
    .LOW_WIDTH  (GEN_W),
    .TOP_WIDTH  (EPOCH_W),
    .ADDR_WIDTH (INSTR_W)
  ) generation_ram (
    .clk           (clk_eng),
    .rst           (rst_eng),
    .read_enable   (loaded || reread),
    .read_address  (address),
    .read_data     (generation_word),
    .write_low     (write.write),
    .write_high    (write.write),
    .write_top     (write.write),
    .write_address (address),
    .write_data    ({next_epoch, next_generation_word})
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic signed [AGG_W-1:0] write_quantity [HALVES];
  slot_flags_t             flags          [GROUP_SLOTS];
  bus_t                    slot_bus       [GROUP_SLOTS];
  logic [BLOCK_RANKS-1:0]  slot_deleted   [GROUP_SLOTS];

  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : slot_cells
    engine_slot #(
      .SIDE  (SIDE),
      .INDEX (GROUP * GROUP_SLOTS + slot)
    ) slot_cell (
      .clk_eng           (clk_eng),
      .rst_eng           (rst_eng),
      .address           (address),
      .read              (loaded || reread),
      .stored_generation (generation_word[slot*GEN_W +: GEN_W]),
      .group_op          (group_op.slot),
      .named             (named[slot]),
      .key               (key),
      .key_select        (key_select[slot]),
      .write             (write),
      .select            (select[slot]),
      .quantity          (write_quantity[slot / HALF_SLOTS]),
      .lane              (lane),
      .scatter           (scatter),
      .flags             (flags[slot]),
      .bus               (slot_bus[slot]),
      .deleted           (slot_deleted[slot]),
      .next_generation   (next_generation_word[slot*GEN_W +: GEN_W])
    );
  end

  // ==========================================================================
  // Wrap epoch
  // ==========================================================================

  // The epoch rises by one in every op that takes the generation of any of
  // the group's slots from 15 to 0. A PURGE writes the same word several
  // times, so its rise is reported only with the close-up write, which like
  // every other op's single write covers all slots.
  logic [EPOCH_W-1:0]     epoch;
  logic [EPOCH_W-1:0]     correct_epoch;
  logic [GROUP_SLOTS-1:0] at_top;
  logic [GROUP_SLOTS-1:0] wrap;
  logic                   any_found;

  always_ff @(posedge clk_eng) begin
    epoch <= generation_word[GENERATION_BITS +: EPOCH_W];
    for (int slot = 0; slot < GROUP_SLOTS; slot++)
      at_top[slot] <= generation_word[slot*GEN_W +: GEN_W] == '1;
    if (load) correct_epoch <= op.epoch;
  end

  always_comb begin
    any_found = 1'b0;
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      wrap[slot] = at_top[slot] && !next_generation_word[slot*GEN_W + GEN_W - 1];
      any_found  = any_found | slot_bus[slot].found;
    end
  end

  assign next_epoch = epoch + EPOCH_W'(wrap != '0);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) epoch_rise <= 1'b0;
    else         epoch_rise <= write.write && write.all && wrap != '0;
    epoch_differs <= epoch != correct_epoch;
    found_epoch   <= any_found ? epoch : '0;
  end

  // ==========================================================================
  // Flag summary and update select
  // ==========================================================================

  // The flags hold from the decision step to the write step, so the slot an
  // update writes is picked here from the same flags the decision saw, and
  // only a few decision bits cross from the centre.
  logic [GROUP_SLOTS-1:0] valid_vector;
  logic [GROUP_SLOTS-1:0] match_vector;
  logic [GROUP_SLOTS-1:0] worst_vector;

  always_comb begin
    summary = '0;
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      valid_vector[slot]  = flags[slot].valid;
      match_vector[slot]  = flags[slot].match;
      worst_vector[slot]  = flags[slot].worst;
      summary.blocked     = summary.blocked     | (flags[slot].better && flags[slot].worst);
      summary.only_hit    = summary.only_hit    | (flags[slot].match && flags[slot].emptied);
      summary.matched_top = summary.matched_top | (flags[slot].match && flags[slot].top);
      summary.purge_top   = summary.purge_top   | (flags[slot].member && flags[slot].top);
    end
    summary.hit       = match_vector != '0;
    summary.full      = valid_vector == '1;
    summary.any_valid = valid_vector != '0;
  end

  always_comb begin
    local_select = next_select;
    if (next_local) begin
      if (choice.clear)        local_select = '0;
      else if (choice.hit)     local_select = match_vector;
      else if (!choice.insert) local_select = '0;
      else if (choice.full)    local_select = worst_vector;
      else if (first_free)     local_select = lowest(~valid_vector);
      else                     local_select = '0;
    end
  end

  always_comb begin
    local_write = next_write;
    if (next_local) local_write.rank = SLOT_W'(counts[0] + counts[1] + counts[2] + counts[3]);
  end

  // ==========================================================================
  // Group gathers
  // ==========================================================================

  // Each slot's purge word is registered negated from the buffer of the op,
  // and as zero for any other op, so that one operand serves every kind.
  // The words are held from before the op is offered until purge_consumed.
  logic [QTY_W-1:0] slot_words [GROUP_SLOTS];

  always_ff @(posedge clk_eng) begin
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      if (!group_op.slot.purge) slot_words[slot] <= '0;
      else slot_words[slot] <= ~(buffer ? words[(GROUP_SLOTS + slot)*QTY_W +: QTY_W]
                                        : words[slot*QTY_W +: QTY_W]);
    end
  end

  // Quantity, venue bit and purge word are gathered for each half, the
  // rest of the record for the whole group
  bus_t                    gathered_rest;
  logic signed [AGG_W-1:0] half_quantity [HALVES];
  logic                    half_member   [HALVES];
  logic [QTY_W-1:0]        half_word     [HALVES];

  always_ff @(posedge clk_eng) begin
    logic [3:0]              count;
    bus_t                    any;
    logic signed [AGG_W-1:0] quantity [HALVES];
    logic                    member   [HALVES];
    logic [QTY_W-1:0]        word     [HALVES];
    count = '0;
    any   = '0;
    for (int half = 0; half < HALVES; half++) begin
      quantity[half] = '0;
      member[half]   = 1'b0;
      word[half]     = '0;
    end
    for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
      count                       = count + 4'(flags[slot].better);
      any                         = any | slot_bus[slot];
      quantity[slot / HALF_SLOTS] = quantity[slot / HALF_SLOTS] | slot_bus[slot].quantity;
      member[slot / HALF_SLOTS]   = member[slot / HALF_SLOTS] | slot_bus[slot].member;
      word[slot / HALF_SLOTS]     = word[slot / HALF_SLOTS] |
                                    (slot_bus[slot].member ? slot_words[slot] : '0);
    end
    better_count  <= count;
    gathered_rest <= any;
    half_quantity <= quantity;
    half_member   <= member;
    half_word     <= word;
  end

  always_comb begin
    gathered          = gathered_rest;
    gathered.quantity = half_quantity[0] | half_quantity[1];
    gathered.member   = half_member[0] | half_member[1];
  end

  // ==========================================================================
  // Local quantity
  // ==========================================================================

  // The quantity a write carries is built here for each half of the group,
  // so it reaches the slots without crossing the die. An update or correct
  // matches at most one slot, and an insert none, so the same sum gives the
  // new quantity in the half that holds the written slot. A purge adds the
  // negated word of the picked slot of each half when the slot holds the
  // venue, and its addends are zero.
  logic signed [AGG_W-1:0] local_quantity [HALVES];

  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      logic [AGG_W-1:0] operand;
      logic             carry;
      // The carry rides in a low bit of both operands, so one adder does it
      /* verilator lint_off UNUSEDSIGNAL */
      logic [AGG_W:0]   sum;
      /* verilator lint_on UNUSEDSIGNAL */
      operand = half_member[half] ?
                group_op.set_addend | {{(AGG_W - QTY_W){group_op.slot.purge}}, half_word[half]} :
                group_op.clear_addend;
      carry   = half_member[half] && group_op.slot.purge;
      sum     = {half_quantity[half], carry} + {operand, carry};
      local_quantity[half] = sum[AGG_W:1];
    end
  end

  always_ff @(posedge clk_eng) begin
    for (int half = 0; half < HALVES; half++) begin
      if (next_local || next_picked) write_quantity[half] <= local_quantity[half];
      else                           write_quantity[half] <= '0;
    end
  end

  // ==========================================================================
  // Purge close-up gather
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    logic [BLOCK_RANKS-1:0] any_deleted;
    any_deleted = '0;
    for (int slot = 0; slot < GROUP_SLOTS; slot++) any_deleted = any_deleted | slot_deleted[slot];
    deleted <= any_deleted;
  end

endmodule

// ============================================================================
// Output register with a spare entry
// ============================================================================

// The ready to the source is registered, so a ready from the neighbouring
// unit only steers the output and spare registers.
module engine_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             open;

  assign in_ready = !spare_valid;
  assign open     = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (open) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open)         out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid) spare_data <= in_data;
  end

endmodule

// ============================================================================
// Engine
// ============================================================================

module ladder_engine
  import cda_pkg::*;
  import engine_slot_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                            clk_eng,
  input  logic                            rst_eng,

  input  logic                            op_valid,
  output logic                            op_ready,
  input  engine_op_t                      op,

  input  logic [2*NUM_SLOTS*QTY_W-1:0]    purge_words,
  output logic                            purge_consumed,
  output logic                            purge_consumed_buffer,

  output logic                            comp_valid,
  input  logic                            comp_ready,
  output completion_t                     comp,

  output logic                            sreq_valid,
  input  logic                            sreq_ready,
  output sram_request_t                   sreq,

  output logic                            busy_clear,
  output logic [31:0]                     depth_drop_count,
  output logic [31:0]                     correct_stale_count,
  output logic                            correct_unsure,
  output logic [31:0]                     correct_unsure_count
);

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int BUFFER_BITS   = NUM_SLOTS * QTY_W;
  localparam int GROUP_BITS    = GROUP_SLOTS * QTY_W;
  localparam int RECORD_ADDR   = 4;
  localparam int RECORD_DEPTH  = 1 << RECORD_ADDR;
  localparam int BEAT_ADDR     = 5;
  localparam int BEAT_DEPTH    = 1 << BEAT_ADDR;
  localparam int REQUEST_ADDR  = 4;
  localparam int REQUEST_DEPTH = 1 << REQUEST_ADDR;
  localparam int SWEEP_END     = (1 << INSTR_W) + 2;

  // Op timing, in cycles after the op is taken. The write lands on the edge
  // after WRITE_STEP, and the next op is taken on that same edge, so its
  // first RAM read already sees the write.
  localparam logic [6:0] DECIDE_STEP = 7'd4;
  localparam logic [6:0] WRITE_STEP  = 7'd5;
  localparam logic [6:0] LOOP_STEP   = 7'd6;
  localparam logic [6:0] FIRST_ENTRY = 7'd6;

  // A purge picks its words from step 2, asks for the deleted ranks of one
  // block a cycle from step 3, writes its quantities from step 5 and its
  // closed-up ranks at step 10, and reads the ladder back at step 11.
  localparam logic [6:0] PICK_STEP    = 7'd2;
  localparam logic [6:0] LANE_STEP    = 7'd3;
  localparam logic [6:0] SCATTER_STEP = 7'd5;
  localparam logic [6:0] PICKED_STEP  = 7'd5;
  localparam logic [6:0] CLOSE_STEP   = 7'd10;
  localparam logic [6:0] REREAD_STEP  = 7'd11;

  // A READ and a PURGE_LAST walk ranks 0 to 9 over the loop's own gather
  // bus, one key a cycle. A key is compared with the level registers a
  // cycle after it is set and the level is put on the bus a cycle later,
  // so the first key is set a cycle before the level registers hold the
  // ladder: step 2 of a READ, and step 13 of a PURGE_LAST, two cycles after
  // its read back. The level registers keep the ladder until two cycles
  // after the next op is taken, so the op ends at its last key, which takes
  // the place of the next op's first match key, whose result no op uses.
  localparam logic [6:0] READ_WALK       = 7'd2;
  localparam logic [6:0] PURGE_WALK      = 7'd13;
  localparam logic [6:0] READ_STEP       = READ_WALK + 7'(TOP_LEVELS) - 7'd1;
  localparam logic [6:0] PURGE_STEP      = 7'd12;
  localparam logic [6:0] PURGE_LAST_STEP = PURGE_WALK + 7'(TOP_LEVELS) - 7'd1;

  localparam logic [3:0] BEATS = 4'(TOP_LEVELS);

  typedef struct packed {
    op_kind_e                 kind;
    logic [SEQ_W-1:0]         merge_seq;
    logic [VENUE_W-1:0]       venue;
    logic [INSTR_W-1:0]       instrument;
    logic [PRICE_W-1:0]       price;
    logic [QTY_W-1:0]         old_qty;
    logic [QTY_W-1:0]         new_qty;
    logic                     new_nonzero;
    logic signed [AGG_W-1:0]  set_addend;
    logic signed [AGG_W-1:0]  clear_addend;
    logic                     set_nonzero;
    logic                     clear_nonzero;
    logic [NUM_VENUES-1:0]    mask;
    logic                     purge_buffer;
    read_origin_e             origin;
  } front_t;

  typedef struct packed {
    op_kind_e                 kind;
    logic [SEQ_W-1:0]         merge_seq;
    logic [VENUE_W-1:0]       venue;
    logic [INSTR_W-1:0]       instrument;
    logic [PRICE_W-1:0]       price;
    logic [QTY_W-1:0]         old_qty;
    logic [QTY_W-1:0]         new_qty;
    logic                     new_nonzero;
    read_origin_e             origin;
    logic                     multi;
    logic                     blank;
    logic                     changed;
  } tail_t;

  typedef struct packed {
    logic                     hit;
    logic                     full;
    logic                     insert;
    logic                     deleting;
    logic                     matched_top;
    logic                     any_valid;
    logic                     purge_top;
    logic [GROUPS-1:0]        first_free;
  } decision_t;

  typedef struct packed {
    logic [PRICE_W-1:0]       price;
    logic signed [AGG_W-1:0]  quantity;
    logic [NUM_VENUES-1:0]    map;
    logic                     bit_set;
    logic                     operand_nonzero;
    logic                     old_nonpositive;
  } result_t;

  typedef struct packed {
    op_kind_e                 kind;
    logic [SEQ_W-1:0]         merge_seq;
    logic [INSTR_W-1:0]       instrument;
    read_origin_e             origin;
    logic                     multi;
    logic                     blank;
    logic                     changed;
    logic                     two;
    beat_level_t              first;
    beat_level_t              second;
  } record_t;

  function automatic logic is_multi(op_kind_e kind);
    return kind == OP_PURGE || kind == OP_READ || kind == OP_CLEAR;
  endfunction

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  // The sweep stays busy two cycles past its last address, because the
  // group write registers trail the counter by one cycle.
  logic                 sweep_active;
  logic [INSTR_W+1:0]   sweep_count;
  logic                 sweep_write;
  logic [INSTR_W-1:0]   sweep_address;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      sweep_active <= 1'b1;
      sweep_count  <= '0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == (INSTR_W + 2)'(SWEEP_END - 1)) sweep_active <= 1'b0;
    end
  end

  assign sweep_write   = sweep_active && !sweep_count[INSTR_W+1] && !sweep_count[INSTR_W];
  assign sweep_address = sweep_count[INSTR_W-1:0];
  assign busy_clear    = sweep_active;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // An offered op is registered before the engine takes it, so the op bus
  // and op_valid from the merge drive no logic of their own. The register
  // is refilled long before the loop opens again, so the rate is unchanged.
  logic       pending;
  engine_op_t pending_op;
  logic       load;

  assign op_ready = !rst_eng && !sweep_active && !pending;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      pending <= 1'b0;
    end else if (op_valid && op_ready) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (op_valid && op_ready) pending_op <= op;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic                  busy;
  logic [6:0]            step;
  logic                  open;
  logic                  room;
  logic                  long_op;
  logic                  finish;
  logic                  at_decide;
  logic                  at_write;
  logic                  at_entry;
  logic                  short_write;
  logic [6:0]            end_step;
  logic [6:0]            open_step;
  logic [RECORD_ADDR:0]  record_free;
  logic [BEAT_ADDR:0]    beat_free;
  logic [REQUEST_ADDR:0] request_free;
  logic                  record_pop;
  logic                  beat_pop;
  logic                  request_pop;
  logic                  request_unused;
  logic                  load_walks;
  logic                  load_requests;

  // Room for a record, ten beats and a request is held before any op is
  // taken, so the load never depends on the kind of the op. Both terms are
  // registered. The room term lags the credits by a cycle, which is safe
  // because two loads are always at least LOOP_STEP cycles apart. A
  // PURGE_EARLY gives ten empty beats, like a CLEAR, and needs no walk.
  assign load          = pending && open && room;
  assign load_walks    = pending_op.kind == OP_READ ||
                         (pending_op.kind == OP_PURGE && pending_op.origin != PURGE_EARLY);
  assign load_requests = pending_op.kind == OP_UPDATE || pending_op.kind == OP_FENCE;
  assign finish        = busy && step == end_step;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      busy         <= 1'b0;
      step         <= '0;
      open         <= 1'b1;
      room         <= 1'b1;
      long_op      <= 1'b0;
      end_step     <= LOOP_STEP;
      open_step    <= LOOP_STEP - 1'b1;
      at_decide    <= 1'b0;
      at_write     <= 1'b0;
      at_entry     <= 1'b0;
      record_free  <= (RECORD_ADDR + 1)'(RECORD_DEPTH);
      beat_free    <= (BEAT_ADDR + 1)'(BEAT_DEPTH);
      request_free <= (REQUEST_ADDR + 1)'(REQUEST_DEPTH);
    end else begin
      if (load) begin
        busy    <= 1'b1;
        step    <= 7'd1;
        open    <= 1'b0;
        long_op <= pending_op.kind == OP_PURGE;
        case (pending_op.kind)
          OP_PURGE: begin
            end_step  <= pending_op.origin == PURGE_EARLY ? PURGE_STEP : PURGE_LAST_STEP;
            open_step <= pending_op.origin == PURGE_EARLY ? PURGE_STEP - 1'b1
                                                          : PURGE_LAST_STEP - 1'b1;
          end
          OP_READ: begin
            end_step  <= READ_STEP;
            open_step <= READ_STEP - 1'b1;
          end
          default: begin
            end_step  <= LOOP_STEP;
            open_step <= LOOP_STEP - 1'b1;
          end
        endcase
      end else if (busy) begin
        step <= step + 1'b1;
        open <= step == open_step || step == end_step;
        if (finish) busy <= 1'b0;
      end else begin
        open <= 1'b1;
      end

      at_decide <= busy && !load && step == DECIDE_STEP - 1'b1;
      at_write  <= busy && !load && step == WRITE_STEP - 1'b1;
      at_entry  <= busy && !load && step == FIRST_ENTRY - 1'b1;

      room <= record_free != '0 && beat_free >= (BEAT_ADDR + 1)'(TOP_LEVELS) && request_free != '0;

      record_free <= record_free
                   - (RECORD_ADDR + 1)'(load)
                   + (RECORD_ADDR + 1)'(record_pop);

      beat_free <= beat_free
                 - (load && load_walks ? (BEAT_ADDR + 1)'(TOP_LEVELS) : '0)
                 + (BEAT_ADDR + 1)'(beat_pop);

      request_free <= request_free
                    - (REQUEST_ADDR + 1)'(load && load_requests)
                    + (REQUEST_ADDR + 1)'(request_pop)
                    + (REQUEST_ADDR + 1)'(request_unused);
    end
  end

  // ==========================================================================
  // Front op registers
  // ==========================================================================

  front_t front;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      front <= '0;
    end else if (load) begin
      front              <= '0;
      front.kind         <= pending_op.kind;
      front.merge_seq    <= pending_op.merge_seq;
      front.venue        <= pending_op.venue;
      front.instrument   <= pending_op.instrument;
      front.price        <= pending_op.price;
      front.old_qty      <= pending_op.old_qty;
      front.new_qty      <= pending_op.new_qty;
      front.purge_buffer <= pending_op.purge_buffer;
      front.origin       <= pending_op.origin;

      if (pending_op.kind == OP_UPDATE) begin
        front.new_nonzero   <= pending_op.new_qty != '0;
        front.set_addend    <= $signed({4'b0, pending_op.new_qty}) -
                               $signed({4'b0, pending_op.old_qty});
        front.clear_addend  <= $signed({4'b0, pending_op.new_qty});
        front.set_nonzero   <= pending_op.new_qty != pending_op.old_qty;
        front.clear_nonzero <= pending_op.new_qty != '0;
      end
      if (pending_op.kind == OP_CORRECT) begin
        front.set_addend    <= pending_op.amount;
        front.clear_addend  <= pending_op.amount;
        front.set_nonzero   <= pending_op.amount != '0;
        front.clear_nonzero <= pending_op.amount != '0;
      end
      if (pending_op.kind == OP_UPDATE || pending_op.kind == OP_PURGE)
        front.mask <= NUM_VENUES'(1) << pending_op.venue;
    end
  end

  // ==========================================================================
  // Purge schedule
  // ==========================================================================

  logic     purge_pick;
  logic     purge_picked;
  logic     purge_close;
  pick_t    next_pick;
  lane_t    next_lane;
  logic     next_reread;
  logic [PICK_W-1:0] picked_index;

  // The phases are decoded from the step before, because they fan out to
  // every group. No op is taken before a PURGE's end step, so the next step
  // of a PURGE is always one more than this one.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      purge_pick      <= 1'b0;
      purge_picked    <= 1'b0;
      purge_close     <= 1'b0;
      next_reread     <= 1'b0;
      next_lane.valid <= 1'b0;
    end else begin
      purge_pick      <= busy && long_op && step >= PICK_STEP - 1'b1 &&
                         step < PICK_STEP - 1'b1 + 7'(HALF_SLOTS);
      purge_picked    <= busy && long_op && step >= PICKED_STEP - 1'b1 &&
                         step < PICKED_STEP - 1'b1 + 7'(HALF_SLOTS);
      purge_close     <= busy && long_op && step == CLOSE_STEP - 1'b1;
      next_reread     <= busy && long_op && step == REREAD_STEP - 1'b1;
      next_lane.valid <= busy && long_op && step >= LANE_STEP - 1'b1 &&
                         step < LANE_STEP - 1'b1 + 7'(BLOCKS);
    end
    picked_index    <= PICK_W'(step - (PICKED_STEP - 1'b1));
    next_pick.index <= PICK_W'(step - (PICK_STEP - 1'b1));
    next_lane.block <= BLOCK_W'(step - (LANE_STEP - 1'b1));
  end

  assign next_pick.valid = purge_pick;

  // The groups return the deleted ranks of a block two cycles after they
  // are asked. Each block's kept ranks follow the new rank of its first
  // rank, which counts the kept ranks of the blocks before it. Ranks past
  // the last level count as kept, which can only move blocks with no level.
  scatter_t               scatter;
  logic [SLOT_W-1:0]      closed_base;
  logic [BLOCK_RANKS-1:0] group_deleted [GROUPS];
  logic [BLOCK_RANKS-1:0] kept;
  logic                   scatter_step;

  assign kept         = ~(group_deleted[0] | group_deleted[1] | group_deleted[2] | group_deleted[3]);
  assign scatter_step = busy && long_op && step >= SCATTER_STEP && step < SCATTER_STEP + 7'(BLOCKS);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      scatter.valid <= 1'b0;
    end else begin
      scatter.valid <= scatter_step;
    end
    scatter.block <= BLOCK_W'(step - SCATTER_STEP);
    scatter.base  <= closed_base;
    scatter.kept  <= kept;

    if (load)              closed_base <= '0;
    else if (scatter_step) closed_base <= closed_base + SLOT_W'($countones(kept));
  end

  // ==========================================================================
  // Top-ten walk
  // ==========================================================================

  // The walk keys rank 0 to 9 on the gather bus, one a cycle, and each
  // level comes back in the entry register four cycles after its key, on
  // its way to the beat buffer. The walk runs on past the op's end while
  // the next op is taken, so it keeps its own count.
  logic               walk_start;
  logic               walk_go;
  logic [WALK_W-1:0]  walk_rank;
  logic [3:0]         walk_stage;
  beat_level_t        walk_entry;

  assign walk_start = busy && (front.kind == OP_READ ? step == READ_WALK - 1'b1 :
                               long_op && front.origin == PURGE_LAST && step == PURGE_WALK - 1'b1);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      walk_go    <= 1'b0;
      walk_rank  <= '0;
      walk_stage <= '0;
    end else begin
      if (walk_start) begin
        walk_go   <= 1'b1;
        walk_rank <= '0;
      end else if (walk_go) begin
        if (walk_rank == WALK_W'(TOP_LEVELS - 1)) walk_go <= 1'b0;
        walk_rank <= walk_rank + 1'b1;
      end
      walk_stage <= {walk_stage[2:0], walk_go};
    end
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  key_t                 next_key;
  write_t               next_write;
  logic [NUM_SLOTS-1:0] next_select;
  choice_t              choice;
  decision_t            decision;
  summary_t             summaries      [GROUPS];
  logic [EPOCH_W-1:0]   group_epochs   [GROUPS];
  logic [GROUPS-1:0]    epoch_differs;
  logic [GROUPS-1:0]    epoch_rises;
  logic [3:0]           better_counts  [GROUPS];
  bus_t                 group_gathered [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : bank
    engine_slot_group #(
      .SIDE  (SIDE),
      .GROUP (group)
    ) slot_group (
      .clk_eng       (clk_eng),
      .rst_eng       (rst_eng),
      .load          (load),
      .new_nonzero   (front.new_nonzero),
      .set_addend    (front.set_addend),
      .clear_addend  (front.clear_addend),
      .op            (pending_op),
      .words         ({purge_words[BUFFER_BITS + group*GROUP_BITS +: GROUP_BITS],
                       purge_words[group*GROUP_BITS +: GROUP_BITS]}),
      .sweep_write   (sweep_write),
      .sweep_address (sweep_address),
      .next_key      (next_key),
      .next_pick     (next_pick),
      .next_write    (next_write),
      .next_local    (short_write),
      .next_picked   (purge_picked),
      .choice        (choice),
      .first_free    (decision.first_free[group]),
      .counts        (better_counts),
      .next_select   (next_select[group*GROUP_SLOTS +: GROUP_SLOTS]),
      .next_lane     (next_lane),
      .next_scatter  (scatter),
      .next_reread   (next_reread),
      .summary       (summaries[group]),
      .found_epoch   (group_epochs[group]),
      .epoch_differs (epoch_differs[group]),
      .epoch_rise    (epoch_rises[group]),
      .better_count  (better_counts[group]),
      .gathered      (group_gathered[group]),
      .deleted       (group_deleted[group])
    );
  end

  // ==========================================================================
  // Gather bus entry
  // ==========================================================================

  // A key comes back three cycles after it is set: into the slot key, the
  // group gather and the entry.
  bus_t               gathered;
  bus_t               entry;
  logic [EPOCH_W-1:0] entry_epoch;

  assign gathered = group_gathered[0] | group_gathered[1] | group_gathered[2] | group_gathered[3];

  always_ff @(posedge clk_eng) begin
    entry       <= gathered;
    entry_epoch <= group_epochs[0] | group_epochs[1] | group_epochs[2] | group_epochs[3];
  end

  // ==========================================================================
  // Keys
  // ==========================================================================

  // An update keys the matched level, then the levels at ranks 9 and 10,
  // then the slot it writes. A purge keys the slots it picks. The walk
  // comes first, over the first match key of the op after it.
  always_comb begin
    next_key = '0;
    if (walk_go) begin
      next_key.mode = KEY_RANK;
      next_key.rank = SLOT_W'(walk_rank);
    end else if (load) begin
      next_key.mode = KEY_MATCH;
    end else if (purge_pick) begin
      next_key.mode = KEY_SELECT;
    end else if (busy && !long_op) begin
      case (step)
        7'd1, 7'd2: next_key.mode = KEY_MATCH;
        7'd3: begin
          next_key.mode = KEY_RANK;
          next_key.rank = EDGE_RANK;
        end
        7'd4: begin
          next_key.mode = KEY_RANK;
          next_key.rank = TOP_RANK;
        end
        7'd5:    next_key.mode = KEY_SELECT;
        default: next_key.mode = KEY_NONE;
      endcase
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  summary_t          summary;
  logic              insert;
  logic              unsure;
  logic [GROUPS-1:0] group_free;

  always_comb begin
    summary      = '0;
    summary.full = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      summary.hit         = summary.hit         | summaries[group].hit;
      summary.full        = summary.full        & summaries[group].full;
      summary.any_valid   = summary.any_valid   | summaries[group].any_valid;
      summary.blocked     = summary.blocked     | summaries[group].blocked;
      summary.only_hit    = summary.only_hit    | summaries[group].only_hit;
      summary.matched_top = summary.matched_top | summaries[group].matched_top;
      summary.purge_top   = summary.purge_top   | summaries[group].purge_top;
      group_free[group]   = !summaries[group].full;
    end
  end

  assign insert = front.kind == OP_UPDATE && !summary.hit && front.new_nonzero &&
                  (!summary.full || !summary.blocked);

  // The group counts of better levels arrive a cycle after the flags
  logic [SLOT_W:0] insert_rank;

  always_ff @(posedge clk_eng) begin
    if (at_write) begin
      insert_rank <= (SLOT_W + 1)'(better_counts[0]) + (SLOT_W + 1)'(better_counts[1]) +
                     (SLOT_W + 1)'(better_counts[2]) + (SLOT_W + 1)'(better_counts[3]);
    end
  end

  // The lowest free slot lies in the lowest group with one
  always_ff @(posedge clk_eng) begin
    if (at_decide) begin
      decision.hit         <= summary.hit && !unsure;
      decision.full        <= summary.full;
      decision.insert      <= insert;
      decision.deleting    <= front.kind == OP_UPDATE && summary.only_hit && !front.new_nonzero;
      decision.matched_top <= summary.matched_top;
      decision.any_valid   <= summary.any_valid;
      decision.purge_top   <= summary.purge_top;
      decision.first_free  <= group_free & (~group_free + 1'b1);
    end
  end

  assign choice.clear  = front.kind == OP_CLEAR;
  assign choice.hit    = decision.hit;
  assign choice.insert = decision.insert;
  assign choice.full   = decision.full;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The events are registered at the decision and counted a cycle later, so
  // the 32-bit carry never follows the flag gather.
  logic depth_drop;
  logic correct_stale;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      depth_drop          <= 1'b0;
      correct_stale       <= 1'b0;
      depth_drop_count    <= '0;
      correct_stale_count <= '0;
    end else begin
      depth_drop          <= at_decide && front.kind == OP_UPDATE && !summary.hit &&
                             front.new_nonzero && summary.full && summary.blocked;
      correct_stale       <= at_decide && front.kind == OP_CORRECT && !summary.hit;
      depth_drop_count    <= depth_drop_count + 32'(depth_drop);
      correct_stale_count <= correct_stale_count + 32'(correct_stale);
    end
  end

  // ==========================================================================
  // Wrap count and CORRECT trust
  // ==========================================================================

  // The count rises once for every op that raised the epoch of any group.
  // An UPDATE takes it at its decision as its stamp, which covers every
  // earlier op's rise and none of its own, and a CORRECT compares the stamp
  // it carries with the count at its own decision.
  localparam logic [STAMP_W-1:0] WRAP_LIMIT = STAMP_W'(16);

  logic [STAMP_W-1:0] wrap_count;
  logic [STAMP_W-1:0] update_stamp;
  logic [STAMP_W-1:0] tail_stamp;
  logic [STAMP_W-1:0] correct_stamp;
  logic               correct_young;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) wrap_count <= '0;
    else         wrap_count <= wrap_count + STAMP_W'(epoch_rises != '0);

    if (load)      correct_stamp <= pending_op.stamp;
    if (at_decide) update_stamp  <= wrap_count;
    if (finish)    tail_stamp    <= update_stamp;
    correct_young <= wrap_count - correct_stamp < WRAP_LIMIT;
  end

  // A CORRECT whose generation matches is applied only when its group's
  // epoch matches too and fewer than 16 epoch rises have passed, because 16
  // rises could have brought both numbers back round. Otherwise the level
  // may not be the one it was meant for, so it is dropped and venue control
  // clears the book.
  always_comb begin
    logic [GROUPS-1:0] group_hits;
    logic              trusted;
    for (int group = 0; group < GROUPS; group++) group_hits[group] = summaries[group].hit;
    trusted = correct_young && (group_hits & epoch_differs) == '0;
    unsure  = front.kind == OP_CORRECT && !trusted;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      correct_unsure       <= 1'b0;
      correct_unsure_count <= '0;
    end else begin
      correct_unsure       <= at_decide && summary.hit && unsure;
      correct_unsure_count <= correct_unsure_count + 32'(correct_unsure);
    end
  end

  // ==========================================================================
  // New level
  // ==========================================================================

  // The entry is the matched level of an update or correct. An insert finds
  // no match, so its entry is zero and the same sums give the new level.
  logic                    bit_set;
  logic signed [AGG_W-1:0] set_sum;
  logic signed [AGG_W-1:0] clear_sum;
  logic signed [AGG_W-1:0] new_quantity;
  logic [NUM_VENUES-1:0]   new_map;

  assign bit_set      = entry.member;
  assign set_sum      = entry.quantity + front.set_addend;
  assign clear_sum    = entry.quantity + front.clear_addend;
  assign new_quantity = bit_set ? set_sum : clear_sum;
  assign new_map      = (entry.map & ~front.mask) | (front.new_nonzero ? front.mask : '0);

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  // The update write carries only control, because the groups build its
  // quantity and pick its slot. A purge writes two picked slots of every
  // group a cycle, then the rank lane of every slot.
  assign short_write = at_write &&
                       (front.kind == OP_UPDATE || front.kind == OP_CORRECT || front.kind == OP_CLEAR);

  always_comb begin
    next_write  = '0;
    next_select = '0;
    // The sweep places an invalid rank 0 level in every slot, which writes
    // zeros whatever the unreset read registers hold.
    if (sweep_write) begin
      next_write.write = 1'b1;
      next_write.all   = 1'b1;
      next_write.place = 1'b1;
      next_select      = '1;
    end else if (short_write) begin
      next_write.write    = 1'b1;
      next_write.all      = 1'b1;
      next_write.clear    = front.kind == OP_CLEAR;
      next_write.insert   = decision.insert;
      next_write.deleting = decision.deleting;
      next_write.place    = decision.insert;
      next_write.valid    = 1'b1;
    end else if (purge_picked) begin
      next_write.write = 1'b1;
      next_write.valid = 1'b1;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        next_select[slot] = PICK_W'(slot % HALF_SLOTS) == picked_index;
      end
    end else if (purge_close) begin
      next_write.write = 1'b1;
      next_write.all   = 1'b1;
      next_write.close = 1'b1;
      next_write.valid = 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      purge_consumed        <= 1'b0;
      purge_consumed_buffer <= 1'b0;
    end else begin
      purge_consumed        <= finish && long_op;
      purge_consumed_buffer <= front.purge_buffer;
    end
  end

  // ==========================================================================
  // Completion sources
  // ==========================================================================

  // An update's results arrive over four cycles and are read when its
  // record is formatted, after the next op has been taken. The entry holds
  // the matched level at FIRST_ENTRY, then ranks 9 and 10 and the written
  // slot on the three cycles after.
  tail_t       tail;
  logic        tail_valid;
  logic        tail_wait;
  logic        tail_ready;
  result_t     result;
  logic        edge_found;
  logic [PRICE_W-1:0] edge_price;
  beat_level_t next_level;

  always_ff @(posedge clk_eng) begin
    if (at_entry) begin
      result.price           <= decision.insert ? front.price : entry.price;
      result.quantity        <= new_quantity;
      result.map             <= new_map;
      result.bit_set         <= bit_set;
      result.operand_nonzero <= bit_set ? front.set_nonzero : front.clear_nonzero;
      result.old_nonpositive <= entry.quantity <= 0;
    end

    if (finish) begin
      tail.kind        <= front.kind;
      tail.merge_seq   <= front.merge_seq;
      tail.venue       <= front.venue;
      tail.instrument  <= front.instrument;
      tail.price       <= front.price;
      tail.old_qty     <= front.old_qty;
      tail.new_qty     <= front.new_qty;
      tail.new_nonzero <= front.new_nonzero;
      tail.origin      <= front.origin;
      tail.multi       <= is_multi(front.kind);
      tail.blank       <= front.kind == OP_CLEAR ||
                          (front.kind == OP_PURGE && front.origin == PURGE_EARLY);
      tail.changed     <= front.kind == OP_CLEAR ? decision.any_valid :
                          front.kind == OP_PURGE ? decision.purge_top : 1'b0;
    end

    if (tail_valid) begin
      edge_found <= entry.found;
      edge_price <= entry.price;
    end

    if (tail_wait) begin
      next_level.level_valid <= entry.found;
      next_level.price       <= entry.price;
      next_level.quantity    <= entry.quantity;
      next_level.map         <= entry.map;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      tail_valid <= 1'b0;
      tail_wait  <= 1'b0;
      tail_ready <= 1'b0;
    end else begin
      tail_valid <= finish;
      tail_wait  <= tail_valid;
      tail_ready <= tail_wait;
    end
  end
  // ==========================================================================
  // Format
  // ==========================================================================

  record_t     record_in;
  beat_level_t changed_level;
  beat_level_t removal;
  logic        map_changed;
  logic        value_changed;
  logic        insert_top;

  assign map_changed   = result.bit_set != tail.new_nonzero;
  assign value_changed = result.operand_nonzero && !(result.old_nonpositive && result.quantity <= 0);
  assign insert_top    = insert_rank < (SLOT_W + 1)'(TOP_LEVELS);

  always_comb begin
    changed_level             = '0;
    changed_level.level_valid = 1'b1;
    changed_level.price       = result.price;
    changed_level.quantity    = result.quantity;
    changed_level.map         = result.map;

    removal             = '0;
    removal.level_valid = 1'b1;
    removal.price       = tail.price;

    record_in            = '0;
    record_in.kind       = tail.kind;
    record_in.merge_seq  = tail.merge_seq;
    record_in.instrument = tail.instrument;
    record_in.origin     = tail.origin;
    record_in.multi      = tail.multi;
    record_in.blank      = tail.blank;
    record_in.changed    = tail.changed;

    case (tail.kind)
      OP_UPDATE: begin
        if (decision.hit && !decision.deleting) begin
          if (decision.matched_top && (map_changed || value_changed)) record_in.first = changed_level;
        end else if (decision.hit) begin
          if (decision.matched_top) begin
            record_in.first  = removal;
            record_in.second = next_level;
            record_in.two    = next_level.level_valid;
          end
        end else if (decision.insert && insert_top) begin
          record_in.first              = changed_level;
          record_in.second.level_valid = 1'b1;
          record_in.second.price       = edge_price;
          record_in.two                = edge_found;
        end
      end

      OP_CORRECT: begin
        if (decision.hit && decision.matched_top && value_changed) record_in.first = changed_level;
      end

      default: ;
    endcase
  end

  record_t       format_record;
  logic          format_valid;
  sram_request_t format_request;
  logic          format_request_valid;
  logic          request_send;

  assign request_send = tail.kind == OP_FENCE ||
                        (tail.kind == OP_UPDATE &&
                         ((decision.hit && (result.bit_set || tail.new_nonzero)) || decision.insert));

  // The entry now holds the written slot, keyed two cycles earlier. A
  // reused slot reports its generation after the eviction bump.
  always_ff @(posedge clk_eng) begin
    format_record <= record_in;

    format_request            <= '0;
    format_request.kind       <= tail.kind == OP_FENCE ? SREQ_FENCE : SREQ_UPDATE;
    format_request.venue      <= tail.venue;
    format_request.side       <= SIDE;
    format_request.instrument <= tail.instrument;
    if (tail.kind == OP_UPDATE) begin
      format_request.slot       <= entry.slot;
      format_request.generation <= entry.generation + GEN_W'(decision.insert && decision.full);
      format_request.epoch      <= entry_epoch +
                                   EPOCH_W'(decision.insert && decision.full && entry.generation == '1);
      format_request.stamp      <= tail_stamp;
      format_request.bit_set    <= decision.hit && result.bit_set;
      format_request.old_qty    <= tail.old_qty;
      format_request.new_qty    <= tail.new_qty;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      format_valid         <= 1'b0;
      format_request_valid <= 1'b0;
      request_unused       <= 1'b0;
    end else begin
      format_valid         <= tail_ready;
      format_request_valid <= tail_ready && request_send;
      request_unused       <= tail_ready && tail.kind == OP_UPDATE && !request_send;
    end
  end

  // ==========================================================================
  // Completion output
  // ==========================================================================

  record_t     record_out;
  logic        record_valid;
  beat_level_t beat_out;
  logic        beat_valid;
  logic        output_valid;
  logic        output_second;
  logic [3:0]  output_beat;
  logic        output_advance;
  logic        output_ready;
  logic        output_last;
  beat_level_t output_level;
  completion_t output_beat_word;

  engine_fifo #(
    .WIDTH      ($bits(record_t)),
    .ADDR_WIDTH (RECORD_ADDR)
  ) record_buffer (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .write_valid (format_valid),
    .write_data  (format_record),
    .read_valid  (record_valid),
    .read_ready  (record_pop),
    .read_data   (record_out)
  );

  engine_fifo #(
    .WIDTH      ($bits(beat_level_t)),
    .ADDR_WIDTH (BEAT_ADDR)
  ) beat_buffer (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .write_valid (walk_stage[3]),
    .write_data  (walk_entry),
    .read_valid  (beat_valid),
    .read_ready  (beat_pop),
    .read_data   (beat_out)
  );

  // The walk writes the levels of ranks 0 to 9 as they come back
  always_comb begin
    walk_entry             = '0;
    walk_entry.level_valid = entry.found;
    walk_entry.price       = entry.price;
    walk_entry.quantity    = entry.quantity;
    walk_entry.map         = entry.map;
  end

  // A CLEAR leaves every rank empty and the delta unit uses only the changed
  // flag of a PURGE_EARLY, so their ten beats need no walk
  assign output_ready   = record_valid && (!record_out.multi || record_out.blank || beat_valid);
  assign output_last    = record_out.multi ? output_beat == BEATS - 1'b1
                                           : (output_second || !record_out.two);
  assign output_level   = record_out.blank ? '0 :
                          record_out.multi ? beat_out :
                          output_second    ? record_out.second : record_out.first;
  assign record_pop     = output_advance && output_ready && output_last;
  assign beat_pop       = output_advance && output_ready && record_out.multi && !record_out.blank;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      output_second <= 1'b0;
      output_beat   <= '0;
    end else if (output_advance && output_ready) begin
      if (record_out.multi) output_beat   <= output_last ? '0 : output_beat + 1'b1;
      else                  output_second <= !output_last;
    end
  end

  always_comb begin
    output_beat_word             = '0;
    output_beat_word.kind        = record_out.kind;
    output_beat_word.merge_seq   = record_out.merge_seq;
    output_beat_word.side        = SIDE;
    output_beat_word.instrument  = record_out.instrument;
    output_beat_word.origin      = record_out.origin;
    output_beat_word.last        = output_last;
    output_beat_word.changed     = record_out.changed;
    output_beat_word.level_valid = output_level.level_valid;
    output_beat_word.price       = output_level.price;
    output_beat_word.quantity    = output_level.quantity;
    output_beat_word.map         = output_level.map;
  end

  engine_skid #(
    .WIDTH ($bits(completion_t))
  ) completion_skid (
    .clk       (clk_eng),
    .rst       (rst_eng),
    .in_valid  (output_ready),
    .in_ready  (output_advance),
    .in_data   (output_beat_word),
    .out_valid (output_valid),
    .out_ready (comp_ready),
    .out_data  (comp)
  );

  assign comp_valid = output_valid && !rst_eng;

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic          request_valid;
  sram_request_t request_head;
  logic          request_accept;
  logic          request_loaded;

  assign request_pop = request_valid && request_accept;

  engine_fifo #(
    .WIDTH      ($bits(sram_request_t)),
    .ADDR_WIDTH (REQUEST_ADDR)
  ) request_buffer (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .write_valid (format_request_valid),
    .write_data  (format_request),
    .read_valid  (request_valid),
    .read_ready  (request_pop),
    .read_data   (request_head)
  );

  engine_skid #(
    .WIDTH ($bits(sram_request_t))
  ) request_skid (
    .clk       (clk_eng),
    .rst       (rst_eng),
    .in_valid  (request_valid),
    .in_ready  (request_accept),
    .in_data   (request_head),
    .out_valid (request_loaded),
    .out_ready (sreq_ready),
    .out_data  (sreq)
  );

  assign sreq_valid = request_loaded && !rst_eng;

endmodule
