// ============================================================================
// delta_harness.sv
// Flat-port wrapper of delta_unit for the unit testbench
// ============================================================================

module delta_harness
  import cda_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [1:0]                        comp_valid,
  output logic [1:0]                        comp_ready,
  input  logic [1:0][2:0]                   comp_kind,
  input  logic [1:0][SEQ_W-1:0]             comp_merge_seq,
  input  logic [1:0]                        comp_side,
  input  logic [1:0][INSTR_W-1:0]           comp_instrument,
  input  logic [1:0][1:0]                   comp_origin,
  input  logic [1:0]                        comp_last,
  input  logic [1:0]                        comp_changed,
  input  logic [1:0]                        comp_level_valid,
  input  logic [1:0][PRICE_W-1:0]           comp_price,
  input  logic [1:0][AGG_W-1:0]             comp_quantity,
  input  logic [1:0][NUM_VENUES-1:0]        comp_map,

  output logic                              refresh_valid,
  input  logic                              refresh_ready,
  output logic [INSTR_W-1:0]                refresh_instrument,

  input  logic                              sweep_active,
  input  logic                              sweep_start,
  output logic [1:0]                        refresh_room,

  input  logic [NUM_INSTRUMENTS-1:0]        port_table,
  input  logic                              table_write,
  input  logic [INSTR_W-1:0]                table_instrument,
  input  logic [31:0]                       high_water,

  output logic                              host_read_valid,
  output logic [2:0]                        host_kind,
  output logic [SEQ_W-1:0]                  host_merge_seq,
  output logic                              host_side,
  output logic [INSTR_W-1:0]                host_instrument,
  output logic [1:0]                        host_origin,
  output logic                              host_last,
  output logic                              host_changed,
  output logic                              host_level_valid,
  output logic [PRICE_W-1:0]                host_price,
  output logic [AGG_W-1:0]                  host_quantity,
  output logic [NUM_VENUES-1:0]             host_map,

  output logic [1:0]                        pub_valid,
  input  logic [1:0]                        pub_ready,
  output logic [1:0][1:0]                   pub_kind,
  output logic [1:0]                        pub_side,
  output logic [1:0][NUM_VENUES-1:0]        pub_map,
  output logic [1:0][INSTR_W-1:0]           pub_instrument,
  output logic [1:0][PRICE_W-1:0]           pub_price,
  output logic [1:0][30:0]                  pub_quantity,
  output logic [1:0][2:0]                   pub_reserved,
  input  logic [1:0][7:0]                   pub_used,
  input  logic [1:0]                        tx_in_reset,

  output logic [1:0]                        trace_pub_valid,
  output logic [1:0][SEQ_W-1:0]             trace_pub_seq,
  output logic [1:0][1:0]                   trace_kind,
  output logic [1:0]                        trace_side,
  output logic [1:0][NUM_VENUES-1:0]        trace_map,
  output logic [1:0][INSTR_W-1:0]           trace_instrument,
  output logic [1:0][PRICE_W-1:0]           trace_price,
  output logic [1:0][30:0]                  trace_quantity,
  output logic [1:0][2:0]                   trace_reserved,

  output logic [31:0]                       negative_count,
  output logic [31:0]                       mark_count,
  output logic [31:0]                       refresh_count
);

  completion_t    comp [2];
  completion_t    host_read_beat;
  publish_delta_t pub_delta [2];
  logic [7:0]     used [2];
  logic [SEQ_W-1:0] trace_seq [2];
  publish_delta_t trace_delta [2];

  // ==========================================================================
  // Structs to and from flat fields
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : engine
    always_comb begin
      comp[e].kind        = op_kind_e'(comp_kind[e]);
      comp[e].merge_seq   = comp_merge_seq[e];
      comp[e].side        = comp_side[e];
      comp[e].instrument  = comp_instrument[e];
      comp[e].origin      = read_origin_e'(comp_origin[e]);
      comp[e].last        = comp_last[e];
      comp[e].changed     = comp_changed[e];
      comp[e].level_valid = comp_level_valid[e];
      comp[e].price       = comp_price[e];
      comp[e].quantity    = comp_quantity[e];
      comp[e].map         = comp_map[e];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : port
    assign used[p]              = pub_used[p];
    assign pub_kind[p]          = pub_delta[p].kind;
    assign pub_side[p]          = pub_delta[p].side;
    assign pub_map[p]           = pub_delta[p].map;
    assign pub_instrument[p]    = pub_delta[p].instrument;
    assign pub_price[p]         = pub_delta[p].price;
    assign pub_quantity[p]      = pub_delta[p].quantity;
    assign pub_reserved[p]      = pub_delta[p].reserved;
    assign trace_pub_seq[p]     = trace_seq[p];
    assign trace_kind[p]        = trace_delta[p].kind;
    assign trace_side[p]        = trace_delta[p].side;
    assign trace_map[p]         = trace_delta[p].map;
    assign trace_instrument[p]  = trace_delta[p].instrument;
    assign trace_price[p]       = trace_delta[p].price;
    assign trace_quantity[p]    = trace_delta[p].quantity;
    assign trace_reserved[p]    = trace_delta[p].reserved;
  end

  assign host_kind        = host_read_beat.kind;
  assign host_merge_seq   = host_read_beat.merge_seq;
  assign host_side        = host_read_beat.side;
  assign host_instrument  = host_read_beat.instrument;
  assign host_origin      = host_read_beat.origin;
  assign host_last        = host_read_beat.last;
  assign host_changed     = host_read_beat.changed;
  assign host_level_valid = host_read_beat.level_valid;
  assign host_price       = host_read_beat.price;
  assign host_quantity    = host_read_beat.quantity;
  assign host_map         = host_read_beat.map;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  delta_unit unit (
    .clk_eng            (clk),
    .rst_eng            (rst),
    .comp_valid         (comp_valid),
    .comp_ready         (comp_ready),
    .comp               (comp),
    .refresh_valid      (refresh_valid),
    .refresh_ready      (refresh_ready),
    .refresh_instrument (refresh_instrument),
    .sweep_active       (sweep_active),
    .sweep_start        (sweep_start),
    .refresh_room       (refresh_room),
    .port_table         (port_table),
    .table_write        (table_write),
    .table_instrument   (table_instrument),
    .high_water         (high_water),
    .host_read_valid    (host_read_valid),
    .host_read_beat     (host_read_beat),
    .pub_valid          (pub_valid),
    .pub_ready          (pub_ready),
    .pub_delta          (pub_delta),
    .pub_used           (used),
    .tx_in_reset        (tx_in_reset),
    .trace_pub_valid    (trace_pub_valid),
    .trace_pub_seq      (trace_seq),
    .trace_pub_delta    (trace_delta),
    .negative_count     (negative_count),
    .mark_count         (mark_count),
    .refresh_count      (refresh_count)
  );

endmodule
