// ============================================================================
// engine_harness.sv
// Flat-port wrapper of ladder_engine for the unit testbench
// ============================================================================

module engine_harness
  import cda_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          op_valid,
  output logic                          op_ready,
  input  logic [2:0]                    op_kind,
  input  logic [SEQ_W-1:0]              op_merge_seq,
  input  logic [VENUE_W-1:0]            op_venue,
  input  logic [INSTR_W-1:0]            op_instrument,
  input  logic [PRICE_W-1:0]            op_price,
  input  logic [QTY_W-1:0]              op_old_qty,
  input  logic [QTY_W-1:0]              op_new_qty,
  input  logic [SLOT_W-1:0]             op_slot,
  input  logic [GEN_W-1:0]              op_generation,
  input  logic [EPOCH_W-1:0]            op_epoch,
  input  logic [STAMP_W-1:0]            op_stamp,
  input  logic [AGG_W-1:0]              op_amount,
  input  logic                          op_purge_buffer,
  input  logic [1:0]                    op_origin,

  input  logic [2*NUM_SLOTS*QTY_W-1:0]  purge_words,
  output logic                          purge_consumed,
  output logic                          purge_consumed_buffer,

  output logic                          comp_valid,
  input  logic                          comp_ready,
  output logic [2:0]                    comp_kind,
  output logic [SEQ_W-1:0]              comp_merge_seq,
  output logic                          comp_side,
  output logic [INSTR_W-1:0]            comp_instrument,
  output logic [1:0]                    comp_origin,
  output logic                          comp_last,
  output logic                          comp_changed,
  output logic                          comp_level_valid,
  output logic [PRICE_W-1:0]            comp_price,
  output logic [AGG_W-1:0]              comp_quantity,
  output logic [NUM_VENUES-1:0]         comp_map,

  output logic                          sreq_valid,
  input  logic                          sreq_ready,
  output logic [1:0]                    sreq_kind,
  output logic [VENUE_W-1:0]            sreq_venue,
  output logic                          sreq_side,
  output logic [INSTR_W-1:0]            sreq_instrument,
  output logic [SLOT_W-1:0]             sreq_slot,
  output logic [GEN_W-1:0]              sreq_generation,
  output logic [EPOCH_W-1:0]            sreq_epoch,
  output logic [STAMP_W-1:0]            sreq_stamp,
  output logic                          sreq_bit_set,
  output logic [QTY_W-1:0]              sreq_old_qty,
  output logic [QTY_W-1:0]              sreq_new_qty,
  output logic                          sreq_purge_buffer,

  output logic                          busy_clear,
  output logic [31:0]                   depth_drop_count,
  output logic [31:0]                   correct_stale_count,
  output logic                          correct_unsure,
  output logic [31:0]                   correct_unsure_count
);

  engine_op_t    op;
  completion_t   comp;
  sram_request_t sreq;

  always_comb begin
    op.kind         = op_kind_e'(op_kind);
    op.merge_seq    = op_merge_seq;
    op.venue        = op_venue;
    op.side         = SIDE;
    op.instrument   = op_instrument;
    op.price        = op_price;
    op.old_qty      = op_old_qty;
    op.new_qty      = op_new_qty;
    op.slot         = op_slot;
    op.generation   = op_generation;
    op.epoch        = op_epoch;
    op.stamp        = op_stamp;
    op.amount       = op_amount;
    op.purge_buffer = op_purge_buffer;
    op.origin       = read_origin_e'(op_origin);
  end

  ladder_engine #(
    .SIDE (SIDE)
  ) dut (
    .clk_eng               (clk),
    .rst_eng               (rst),
    .op_valid              (op_valid),
    .op_ready              (op_ready),
    .op                    (op),
    .purge_words           (purge_words),
    .purge_consumed        (purge_consumed),
    .purge_consumed_buffer (purge_consumed_buffer),
    .comp_valid            (comp_valid),
    .comp_ready            (comp_ready),
    .comp                  (comp),
    .sreq_valid            (sreq_valid),
    .sreq_ready            (sreq_ready),
    .sreq                  (sreq),
    .busy_clear            (busy_clear),
    .depth_drop_count      (depth_drop_count),
    .correct_stale_count   (correct_stale_count),
    .correct_unsure        (correct_unsure),
    .correct_unsure_count  (correct_unsure_count)
  );

  assign comp_kind         = comp.kind;
  assign comp_merge_seq    = comp.merge_seq;
  assign comp_side         = comp.side;
  assign comp_instrument   = comp.instrument;
  assign comp_origin       = comp.origin;
  assign comp_last         = comp.last;
  assign comp_changed      = comp.changed;
  assign comp_level_valid  = comp.level_valid;
  assign comp_price        = comp.price;
  assign comp_quantity     = comp.quantity;
  assign comp_map          = comp.map;

  assign sreq_kind         = sreq.kind;
  assign sreq_venue        = sreq.venue;
  assign sreq_side         = sreq.side;
  assign sreq_instrument   = sreq.instrument;
  assign sreq_slot         = sreq.slot;
  assign sreq_generation   = sreq.generation;
  assign sreq_epoch        = sreq.epoch;
  assign sreq_stamp        = sreq.stamp;
  assign sreq_bit_set      = sreq.bit_set;
  assign sreq_old_qty      = sreq.old_qty;
  assign sreq_new_qty      = sreq.new_qty;
  assign sreq_purge_buffer = sreq.purge_buffer;

endmodule
