// ============================================================================
// delta_unit.sv
// Merge order, top-ten deltas and conflation
// ============================================================================

module delta_unit
  import cda_pkg::*;
#(
  parameter int PUBLISH_LIMIT = 40
) (
  input  logic                        clk_eng,
  input  logic                        rst_eng,

  input  logic [1:0]                  comp_valid,
  output logic [1:0]                  comp_ready,
  input  completion_t                 comp [2],

  output logic                        refresh_valid,
  input  logic                        refresh_ready,
  output logic [INSTR_W-1:0]          refresh_instrument,

  input  logic                        sweep_active,
  input  logic                        sweep_start,

  input  logic [NUM_INSTRUMENTS-1:0]  port_table,
  input  logic                        table_write,
  input  logic [INSTR_W-1:0]          table_instrument,
  input  logic [31:0]                 high_water,

  output logic                        host_read_valid,
  output completion_t                 host_read_beat,

  output logic [1:0]                  pub_valid,
  input  logic [1:0]                  pub_ready,
  output publish_delta_t              pub_delta [2],
  input  logic [7:0]                  pub_used [2],
  input  logic [1:0]                  tx_in_reset,

  output logic [1:0]                  trace_pub_valid,
  output logic [SEQ_W-1:0]            trace_pub_seq [2],
  output publish_delta_t              trace_pub_delta [2],

  output logic [31:0]                 negative_count,
  output logic [31:0]                 mark_count,
  output logic [31:0]                 refresh_count
);

  // ==========================================================================
  // Store layout
  // ==========================================================================

  localparam int HALF_RING  = TOP_LEVELS + 1;
  localparam int RING_SIZE  = 2 * HALF_RING;
  localparam int STORE_SIZE = NUM_INSTRUMENTS * RING_SIZE;
  localparam int STORE_W    = 14;
  localparam int COUNT_W    = 14;
  localparam int SCAN_GAP   = 31;
  localparam int BANK_W     = 10;
  localparam int BANK_SIZE  = 1 << BANK_W;
  localparam int BANKS      = STORE_SIZE / BANK_SIZE;
  localparam int BANK_SEL_W = STORE_W - BANK_W;

  typedef struct packed {
    logic                   clear;
    logic                   side;
    logic [NUM_VENUES-1:0]  map;
    logic [PRICE_W-1:0]     price;
    logic [AGG_W-2:0]       quantity;
  } entry_t;

  typedef enum logic [1:0] {
    MODE_NORMAL  = 2'd0,
    MODE_REQUEST = 2'd1,
    MODE_MOVING  = 2'd2,
    MODE_WAIT    = 2'd3
  } mode_e;

  typedef struct packed {
    logic [4:0]   count;
    logic [4:0]   head;
    mode_e        mode;
    logic         listed;
    logic         prioritized;
    logic         port;
    logic [1:0]   absorbed;
    logic [4:0]   protect;
    logic [2:0]   flush_epoch;
    logic [2:0]   bid_epoch;
    logic [2:0]   ask_epoch;
    logic [3:0]   reset_epoch;
  } instrument_t;

  typedef enum logic [2:0] {
    ACT_ENQUEUE = 3'd0,
    ACT_DEQUEUE = 3'd1,
    ACT_SCAN    = 3'd2,
    ACT_START   = 3'd3,
    ACT_COMMIT  = 3'd4
  } action_e;

  // Sums and compares of a count, made a stage ahead of the update
  typedef struct packed {
    logic [4:0]   up;
    logic [4:0]   down;
    logic [4:0]   commit;
    logic         zero;
    logic         one;
    logic         over_half;
    logic         commit_zero;
  } count_info_t;

  function automatic count_info_t count_info(input logic [4:0] count, input logic [4:0] added);
    count_info_t info;
    info.up          = count + 1'b1;
    info.down        = count - 1'b1;
    info.commit      = count + added;
    info.zero        = count == '0;
    info.one         = count == 5'd1;
    info.over_half   = count > 5'(HALF_RING);
    info.commit_zero = info.commit == '0;
    return info;
  endfunction

  function automatic logic [4:0] ring_index(input logic [4:0] base, input logic [4:0] offset);
    logic [5:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    if (sum >= 6'(RING_SIZE)) sum = sum - 6'(RING_SIZE);
    return sum[4:0];
  endfunction

  function automatic logic [STORE_W-1:0] ring_row(input logic [INSTR_W-1:0] instrument);
    logic [STORE_W-1:0] wide;
    wide = STORE_W'(instrument);
    return (wide << 4) + (wide << 2) + (wide << 1);
  endfunction

  function automatic instrument_t marked(input instrument_t state, input logic [4:0] tail);
    instrument_t result;
    result          = state;
    result.head     = tail;
    result.count    = '0;
    result.protect  = '0;
    result.mode     = MODE_REQUEST;
    result.absorbed = '0;
    return result;
  endfunction

  // A refresh still in the ring is never cut short, because a consumer would
  // be left with a book that never existed. Its remaining deltas are drained
  // first, as for a port move, and only the deltas after it are dropped.
  function automatic instrument_t conflated(input instrument_t state, input logic [4:0] tail);
    instrument_t result;
    if (state.protect == '0) begin
      result = marked(state, tail);
    end else begin
      result          = state;
      result.count    = state.protect;
      result.mode     = MODE_MOVING;
      result.absorbed = '0;
    end
    return result;
  endfunction

  function automatic entry_t level_entry(input logic side, input logic [NUM_VENUES-1:0] map,
                                         input logic [PRICE_W-1:0] price,
                                         input logic signed [AGG_W-1:0] quantity);
    entry_t entry;
    entry.clear    = 1'b0;
    entry.side     = side;
    entry.map      = map;
    entry.price    = price;
    entry.quantity = quantity[AGG_W-1] ? '0 : quantity[AGG_W-2:0];
    return entry;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  instrument_t          state_ram [NUM_INSTRUMENTS];

  logic                 ring_write;
  logic [STORE_W-1:0]   ring_write_address;
  entry_t               ring_write_entry;
  logic [SEQ_W-1:0]     ring_write_seq;
  logic [STORE_W-1:0]   ring_read_address;
  logic [3:0]           read_bank [2];
  entry_t               bank_q [BANKS];
  entry_t               ring_q;
  logic [SEQ_W-1:0]     ring_seq_q;

  logic [INSTR_W-1:0]   state_read_address;
  instrument_t          state_q;
  logic                 state_write;
  logic [INSTR_W-1:0]   state_write_address;
  instrument_t          state_write_data;

  // The ring is split into banks of 1,024 entries, and each bank's output is
  // registered in the fabric before the bank select. Every bank is read in
  // every cycle from the address made in the prepare stage, so the read needs
  // no enable and a dequeued entry is in the fabric by its store stage.
  for (genvar b = 0; b < BANKS; b++) begin : g_ring
    entry_t  memory [BANK_SIZE];
    entry_t  memory_q;

    always_ff @(posedge clk_eng) begin
      if (ring_write && ring_write_address[STORE_W-1:BANK_W] == BANK_SEL_W'(b))
        memory[ring_write_address[BANK_W-1:0]] <= ring_write_entry;
    end

    always_ff @(posedge clk_eng) begin
      memory_q  <= memory[ring_read_address[BANK_W-1:0]];
      bank_q[b] <= memory_q;
    end
  end

  always_ff @(posedge clk_eng) begin
    read_bank[0] <= ring_read_address[STORE_W-1:BANK_W];
    read_bank[1] <= read_bank[0];
  end

  assign ring_q = bank_q[read_bank[1]];

  // The merge sequence number of each delta is kept for the trace only. It
  // takes eleven block RAMs, which the full design never connects, so an
  // out-of-context build leaves it out as well.
`ifdef CDA_SYNTH
  assign ring_seq_q = '0;
`else
  logic [SEQ_W-1:0]     ring_seq [STORE_SIZE];
  logic [SEQ_W-1:0]     ring_seq_memory_q;

  always_ff @(posedge clk_eng) begin
    if (ring_write) ring_seq[ring_write_address] <= ring_write_seq;
  end

  always_ff @(posedge clk_eng) begin
    ring_seq_memory_q <= ring_seq[ring_read_address];
    ring_seq_q        <= ring_seq_memory_q;
  end
`endif

  always_ff @(posedge clk_eng) begin
    if (state_write) state_ram[state_write_address] <= state_write_data;
  end

  always_ff @(posedge clk_eng) begin
    state_q <= state_ram[state_read_address];
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The port table is copied, so the instrument lookups start from local
  // registers. A port read a cycle or two late only delays a move, because
  // every action compares the table with the state word again.
  logic [NUM_INSTRUMENTS-1:0]  table_copy;
  logic [1:0]                  port_room;
  logic [1:0]                  port_room_after_send;
  logic [1:0]                  pub_taken;
  logic [7:0]                  port_used [2];
  logic                        sweep_on;
  logic                        sweep_begin;

  always_ff @(posedge clk_eng) begin
    table_copy <= port_table;
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      port_room[p]            <= pub_used[p] < 8'(PUBLISH_LIMIT);
      port_room_after_send[p] <= pub_used[p] < 8'(PUBLISH_LIMIT - 1);
      port_used[p]            <= pub_used[p];
    end
  end

  // Both sweep inputs are delayed by the same cycle, so the epoch count and
  // the active flag stay in step.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      pub_taken   <= '0;
      sweep_on    <= 1'b0;
      sweep_begin <= 1'b0;
    end else begin
      pub_taken   <= pub_valid & pub_ready;
      sweep_on    <= sweep_active;
      sweep_begin <= sweep_start;
    end
  end

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  // Every instrument starts in MODE_REQUEST with a refresh queued, so CLEAR
  // deltas go out on both ports once the engines answer the READ pairs.
  logic                 init_active;
  logic [INSTR_W-1:0]   init_pointer;
  logic [INSTR_W-1:0]   init_lookahead [2];
  logic [15:0]          init_group;
  logic                 init_port;
  instrument_t          init_state;

  logic [2:0]           sweep_epoch;
  logic [3:0]           tx_epoch [2];
  logic [1:0]           tx_reset_seen;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      init_active       <= 1'b1;
      init_pointer      <= '0;
      init_lookahead[0] <= INSTR_W'(1);
      init_lookahead[1] <= INSTR_W'(2);
    end else if (init_active) begin
      init_pointer      <= init_pointer + 1'b1;
      init_lookahead[0] <= init_lookahead[0] + 1'b1;
      init_lookahead[1] <= init_lookahead[1] + 1'b1;
      if (init_pointer == INSTR_W'(NUM_INSTRUMENTS - 1)) init_active <= 1'b0;
    end
  end

  // The port of each instrument is looked up in two registered steps ahead
  // of its write, a group of 16 and then the bit, which keeps the 512-way
  // table mux off the state RAM write data.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      init_group <= table_copy[15:0];
      init_port  <= table_copy[0];
    end else begin
      init_group <= table_copy[{init_lookahead[1][INSTR_W-1:4], 4'd0} +: 16];
      init_port  <= init_group[init_lookahead[0][3:0]];
    end
  end

  always_comb begin
    init_state             = '0;
    init_state.mode        = MODE_REQUEST;
    init_state.port        = init_port;
    init_state.flush_epoch = sweep_epoch;
    init_state.bid_epoch   = sweep_epoch;
    init_state.ask_epoch   = sweep_epoch;
    init_state.reset_epoch = tx_epoch[init_port];
  end

  // Epochs mark every instrument at once, and each instrument catches up
  // when an action next touches it. A publish reset that ends during the
  // reset sweep is ignored, because every instrument is refreshed anyway.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      sweep_epoch   <= '0;
      tx_epoch[0]   <= '0;
      tx_epoch[1]   <= '0;
      tx_reset_seen <= '0;
    end else begin
      if (sweep_begin) sweep_epoch <= sweep_epoch + 1'b1;
      tx_reset_seen <= tx_in_reset;
      for (int p = 0; p < NUM_PUBLISH; p++)
        if (tx_reset_seen[p] && !tx_in_reset[p] && !init_active) tx_epoch[p] <= tx_epoch[p] + 1'b1;
    end
  end

  // ==========================================================================
  // Work lists
  // ==========================================================================

  logic                 refresh_push;
  logic [INSTR_W-1:0]   refresh_push_instrument;

  delta_fifo #(.WIDTH(INSTR_W), .ADDR_WIDTH(INSTR_W)) refresh_list (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .write_valid (refresh_push),
    .write_data  (refresh_push_instrument),
    .read_valid  (refresh_valid),
    .read_ready  (refresh_ready),
    .read_data   (refresh_instrument)
  );

  // Lists 0 and 1 hold the instruments with deltas queued for each port.
  // Lists 2 and 3 hold those with a refresh queued during a purge sweep,
  // which are served first.
  logic [3:0]           active_push;
  logic [INSTR_W-1:0]   active_push_instrument;
  logic [3:0]           active_valid;
  logic [3:0]           active_pop;
  logic [INSTR_W-1:0]   active_head [4];

  for (genvar p = 0; p < 2 * NUM_PUBLISH; p++) begin : g_active
    delta_fifo #(.WIDTH(INSTR_W), .ADDR_WIDTH(INSTR_W)) active_list (
      .clk         (clk_eng),
      .rst         (rst_eng),
      .write_valid (active_push[p]),
      .write_data  (active_push_instrument),
      .read_valid  (active_valid[p]),
      .read_ready  (active_pop[p]),
      .read_data   (active_head[p])
    );
  end

  // ==========================================================================
  // Merge order
  // ==========================================================================

  // Input registers
  logic [1:0]           stream_valid;
  logic [1:0]           stream_ready;
  completion_t          stream [2];
  logic [1:0]           stream_load;
  logic [1:0]           stream_spare_valid;
  completion_t          stream_spare [2];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    delta_skid skid (
      .clk         (clk_eng),
      .rst         (rst_eng),
      .in_valid    (comp_valid[s]),
      .in_ready    (comp_ready[s]),
      .in_beat     (comp[s]),
      .out_valid   (stream_valid[s]),
      .out_ready   (stream_ready[s]),
      .out_beat    (stream[s]),
      .head_load   (stream_load[s]),
      .spare_valid (stream_spare_valid[s]),
      .spare       (stream_spare[s])
    );
  end

  // The beats of the op with the next merge sequence number are taken into
  // one ordered stage, which the action logic reads.
  logic [SEQ_W-1:0]     next_seq;
  logic [SEQ_W-1:0]     next_seq_plus;
  logic                 in_op;
  logic                 op_select;
  logic                 take_select;
  logic                 take_valid;
  logic                 take_ready;
  logic                 seq_step;
  logic                 beat_valid;
  completion_t          beat;
  logic                 consume;

  // Whether each stream head carries next_seq is known from registers. A
  // head still in the skid is compared a cycle ahead, and a beat loaded
  // straight from the port uses the port compare of the cycle before.
  logic [1:0]           stream_match;
  logic [1:0]           match_held;
  logic [1:0]           head_from_port;
  logic [1:0]           port_is_next [2];
  logic                 seq_stepped;

  always_ff @(posedge clk_eng) begin
    seq_stepped <= seq_step;
    for (int s = 0; s < 2; s++) begin
      port_is_next[s][0] <= comp[s].merge_seq == next_seq;
      port_is_next[s][1] <= comp[s].merge_seq == next_seq_plus;
      head_from_port[s]  <= stream_load[s] && !stream_spare_valid[s];
      if (stream_load[s])
        match_held[s] <= seq_step ? stream_spare[s].merge_seq == next_seq_plus
                                  : stream_spare[s].merge_seq == next_seq;
      else
        match_held[s] <= seq_step ? stream[s].merge_seq == next_seq_plus
                                  : stream[s].merge_seq == next_seq;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      stream_match[s] = head_from_port[s] ? port_is_next[s][seq_stepped] : match_held[s];
  end

  always_comb begin
    if (in_op) begin
      take_select = op_select;
      take_valid  = stream_valid[op_select];
    end else if (stream_valid[0] && stream_match[0]) begin
      take_select = 1'b0;
      take_valid  = 1'b1;
    end else begin
      take_select = 1'b1;
      take_valid  = stream_valid[1] && stream_match[1];
    end
  end

  assign seq_step = take_valid && take_ready && stream[take_select].last;

  always_comb begin
    stream_ready = '0;
    stream_ready[take_select] = take_valid && take_ready;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      next_seq      <= '0;
      next_seq_plus <= SEQ_W'(1);
      in_op         <= 1'b0;
      op_select     <= 1'b0;
    end else if (take_valid && take_ready) begin
      if (stream[take_select].last) begin
        in_op         <= 1'b0;
        next_seq      <= next_seq_plus;
        next_seq_plus <= next_seq_plus + 1'b1;
      end else begin
        in_op     <= 1'b1;
        op_select <= take_select;
      end
    end
  end

  delta_skid ordered (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .in_valid    (take_valid),
    .in_ready    (take_ready),
    .in_beat     (stream[take_select]),
    .out_valid   (beat_valid),
    .out_ready   (consume),
    .out_beat    (beat),
    .head_load   (),
    .spare_valid (),
    .spare       ()
  );

  logic beat_host;
  logic beat_level;
  logic beat_side;
  logic beat_read_refresh;

  assign beat_host         = beat.kind == OP_READ && beat.origin == READ_HOST;
  assign beat_level        = beat.kind == OP_UPDATE || beat.kind == OP_CORRECT;
  assign beat_side         = beat.kind == OP_PURGE || beat.kind == OP_CLEAR
                             || (beat.kind == OP_READ && !beat_host);
  assign beat_read_refresh = beat.kind == OP_READ && beat.origin == READ_REFRESH;

  // ==========================================================================
  // Action pipeline
  // ==========================================================================

  // An action is granted at most every second cycle and passes six stages:
  // grant, issue (state read), fetch (state word registered off the RAM),
  // prepare (bypass and ring positions), update (new state and ring read)
  // and store (state and ring written).
  logic                 fetch_valid;
  action_e              fetch_kind;
  logic [INSTR_W-1:0]   fetch_instrument;
  logic                 fetch_port;
  logic                 fetch_priority;
  logic                 fetch_side;
  logic                 fetch_read_refresh;
  logic                 fetch_read;
  logic                 fetch_changed;
  entry_t               fetch_entry;
  logic [SEQ_W-1:0]     fetch_seq;

  logic                 prepare_valid;
  action_e              prepare_kind;
  logic [INSTR_W-1:0]   prepare_instrument;
  logic                 prepare_port;
  logic                 prepare_priority;
  logic                 prepare_side;
  logic                 prepare_read_refresh;
  logic                 prepare_read;
  logic                 prepare_changed;
  entry_t               prepare_entry;
  logic [SEQ_W-1:0]     prepare_seq;
  instrument_t          prepare_raw;
  logic [STORE_W-1:0]   prepare_row;
  logic [15:0]          fetch_table_group;
  logic                 prepare_table_port;

  logic                 update_valid;
  action_e              update_kind;
  logic [INSTR_W-1:0]   update_instrument;
  logic                 update_port;
  logic                 update_priority;
  logic                 update_side;
  logic                 update_read_refresh;
  logic                 update_read;
  logic                 update_changed;
  entry_t               update_entry;
  logic [SEQ_W-1:0]     update_seq;
  instrument_t          update_state;
  logic [4:0]           update_tail;
  logic [4:0]           update_protect_tail;
  logic [4:0]           update_head_next;
  logic                 update_table_port;
  logic [STORE_W-1:0]   update_row;
  logic                 update_flush;
  logic                 update_mark;
  logic                 update_move;
  logic                 update_held;
  logic                 update_same_protect;
  count_info_t          update_count_info;
  count_info_t          update_protect_info;
  logic                 update_added_zero;

  logic                 store_valid;
  logic                 store_read;
  logic                 store_dequeue;
  logic                 store_port;
  logic [INSTR_W-1:0]   store_instrument;
  logic                 store_old_port;
  logic [4:0]           store_old_count;
  logic                 store_new_port;
  logic [4:0]           store_new_count;
  logic                 store_request;
  logic                 store_refresh;
  logic                 store_wait;
  logic [3:0]           store_push;

  // Bypass history, newest first
  logic [1:0]           recent_valid;
  logic [INSTR_W-1:0]   recent_instrument [3];
  instrument_t          recent_state [3];
  logic [2:0]           prepare_hit;

  // ==========================================================================
  // Completion beats
  // ==========================================================================

  logic                 input_wait;
  logic                 input_request;
  action_e              input_action;
  logic                 input_grant;
  logic                 direct_write;
  logic                 negative_seen;

  logic                 op_started;
  logic                 op_write;
  logic                 op_level_written;
  logic                 op_changed;
  logic [4:0]           op_base;
  logic [4:0]           op_position;
  logic                 store_owns_ring;
  logic [4:0]           op_count;
  logic [STORE_W-1:0]   op_row;
  logic                 start_done;
  logic                 start_write;

  always_comb begin
    input_request = 1'b0;
    input_action  = ACT_ENQUEUE;
    consume       = 1'b0;
    direct_write  = 1'b0;

    if (beat_valid && !input_wait && !init_active) begin
      if (beat_host) begin
        consume = 1'b1;
      end else if (beat_level) begin
        if (beat.level_valid) begin
          input_request = 1'b1;
          consume       = input_grant;
        end else begin
          consume = 1'b1;
        end
      end else if (beat_side) begin
        if (!op_started) begin
          input_request = 1'b1;
          input_action  = ACT_START;
        end else if (beat.level_valid && op_write && !op_level_written) begin
          direct_write = !store_owns_ring;
          consume      = direct_write && !beat.last;
        end else if (!beat.last) begin
          consume = 1'b1;
        end else begin
          input_request = 1'b1;
          input_action  = ACT_COMMIT;
          consume       = input_grant;
        end
      end else begin
        consume = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op_level_written <= 1'b0;
      op_changed       <= 1'b0;
      op_count         <= '0;
      negative_count   <= '0;
      negative_seen    <= 1'b0;
      host_read_valid  <= 1'b0;
    end else begin
      host_read_valid <= consume && beat_host;
      negative_seen   <= consume && !beat_host && beat.level_valid && beat.quantity[AGG_W-1];
      if (negative_seen) negative_count <= negative_count + 1'b1;

      if (direct_write) begin
        op_count         <= op_count + 1'b1;
        op_level_written <= beat.last;
      end

      if (consume) begin
        op_changed <= op_changed | beat.changed;
        if (beat.last) begin
          op_level_written <= 1'b0;
          op_changed       <= 1'b0;
        end
      end

      if (start_done) op_count <= {4'd0, start_write};
    end
  end

  always_ff @(posedge clk_eng) begin
    host_read_beat <= beat;
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // The grant is decided in one cycle and issued from registers in the next,
  // which pops the list, takes the beat and reads the state word. Grants
  // are at least two cycles apart, so the next decision sees the result.
  logic                 table_pending;
  logic [INSTR_W-1:0]   table_pending_instrument;
  logic [INSTR_W-1:0]   scan_pointer;
  logic [4:0]           scan_wait;
  logic                 dequeue_turn;
  logic [1:0]           out_valid;
  logic [1:0]           out_busy;
  logic [1:0]           out_load;
  logic [1:0]           dequeue_request;
  logic [2:0]           dequeue_holdoff [2];
  logic [1:0]           use_priority;

  logic                 decide;
  action_e              grant_kind;
  logic [INSTR_W-1:0]   grant_instrument;
  logic                 grant_port;
  logic                 grant_priority;
  logic                 grant_scan;
  logic                 grant_table;
  logic                 grant_input;

  logic                 issue_valid;
  action_e              issue_kind;
  logic [INSTR_W-1:0]   issue_instrument;
  logic                 issue_port;
  logic                 issue_priority;
  logic                 issue_scan;
  logic                 issue_input;
  logic                 issue_side;
  logic                 issue_read_refresh;
  logic                 issue_read;
  logic                 issue_changed;
  entry_t               issue_entry;
  logic [SEQ_W-1:0]     issue_seq;

  // A transfer in the last cycle is not yet in the registered FIFO level
  always_comb begin
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      use_priority[p]    = active_valid[2 + p] && (sweep_on || !active_valid[p]);
      dequeue_request[p] = (active_valid[p] || active_valid[2 + p]) && !out_valid[p] && !out_busy[p]
                           && !tx_reset_seen[p] && dequeue_holdoff[p] == '0
                           && (pub_taken[p] ? port_room_after_send[p] : port_room[p]);
    end
  end

  // Priority: starved scan, table write, dequeue, completion, idle scan
  always_comb begin
    decide           = !issue_valid && !init_active;
    grant_kind       = ACT_SCAN;
    grant_instrument = scan_pointer;
    grant_port       = 1'b0;
    grant_priority   = 1'b0;
    grant_scan       = 1'b0;
    grant_table      = 1'b0;
    grant_input      = 1'b0;

    if (scan_wait == 5'(SCAN_GAP)) begin
      grant_scan = 1'b1;
    end else if (table_pending) begin
      grant_table      = 1'b1;
      grant_instrument = table_pending_instrument;
    end else if (dequeue_request[dequeue_turn] || dequeue_request[!dequeue_turn]) begin
      grant_kind       = ACT_DEQUEUE;
      grant_port       = dequeue_request[dequeue_turn] ? dequeue_turn : !dequeue_turn;
      grant_priority   = use_priority[grant_port];
      grant_instrument = active_head[{grant_priority, grant_port}];
    end else if (input_request) begin
      grant_kind       = input_action;
      grant_instrument = beat.instrument;
      grant_input      = 1'b1;
    end else begin
      grant_scan = 1'b1;
    end
  end

  // Issue
  assign input_grant = issue_valid && issue_input;

  always_comb begin
    active_pop = '0;
    if (issue_valid && issue_kind == ACT_DEQUEUE) active_pop[{issue_priority, issue_port}] = 1'b1;
  end

  assign state_read_address = issue_instrument;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      issue_valid   <= 1'b0;
      fetch_valid   <= 1'b0;
      input_wait    <= 1'b0;
      table_pending <= 1'b0;
      scan_pointer  <= '0;
      scan_wait     <= '0;
      dequeue_turn  <= 1'b0;
    end else begin
      issue_valid <= decide;
      fetch_valid <= issue_valid;

      if (input_grant && issue_kind == ACT_START) input_wait <= 1'b1;
      else if (start_done)                        input_wait <= 1'b0;

      if (table_write) begin
        table_pending            <= 1'b1;
        table_pending_instrument <= table_instrument;
      end else if (decide && grant_table) begin
        table_pending <= 1'b0;
      end

      if (issue_valid) begin
        if (issue_scan) begin
          scan_pointer <= scan_pointer + 1'b1;
          scan_wait    <= '0;
        end else begin
          scan_wait    <= scan_wait + 1'b1;
        end
        if (issue_kind == ACT_DEQUEUE) dequeue_turn <= !issue_port;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (decide) begin
      issue_kind         <= grant_kind;
      issue_instrument   <= grant_instrument;
      issue_port         <= grant_port;
      issue_priority     <= grant_priority;
      issue_scan         <= grant_scan;
      issue_input        <= grant_input;
      issue_side         <= beat.side;
      issue_read_refresh <= beat_read_refresh;
      issue_read         <= beat.kind == OP_READ;
      issue_changed      <= op_changed | beat.changed;
      issue_entry        <= level_entry(beat.side, beat.map, beat.price, beat.quantity);
      issue_seq          <= beat.merge_seq;
    end
  end

  always_ff @(posedge clk_eng) begin
    fetch_kind         <= issue_kind;
    fetch_instrument   <= issue_instrument;
    fetch_port         <= issue_port;
    fetch_priority     <= issue_priority;
    fetch_side         <= issue_side;
    fetch_read_refresh <= issue_read_refresh;
    fetch_read         <= issue_read;
    fetch_changed      <= issue_changed;
    fetch_entry        <= issue_entry;
    fetch_seq          <= issue_seq;
    fetch_table_group  <= table_copy[{issue_instrument[INSTR_W-1:4], 4'd0} +: 16];
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) prepare_valid <= 1'b0;
    else         prepare_valid <= fetch_valid;
  end

  always_ff @(posedge clk_eng) begin
    prepare_kind         <= fetch_kind;
    prepare_instrument   <= fetch_instrument;
    prepare_port         <= fetch_port;
    prepare_priority     <= fetch_priority;
    prepare_side         <= fetch_side;
    prepare_read_refresh <= fetch_read_refresh;
    prepare_read         <= fetch_read;
    prepare_changed      <= fetch_changed;
    prepare_entry        <= fetch_entry;
    prepare_seq          <= fetch_seq;
    prepare_raw          <= state_q;
    prepare_row          <= ring_row(fetch_instrument);
    prepare_table_port   <= fetch_table_group[fetch_instrument[3:0]];
  end

  always_ff @(posedge clk_eng) begin
    prepare_hit[0] <= update_valid && update_instrument == fetch_instrument;
    prepare_hit[1] <= recent_valid[0] && recent_instrument[0] == fetch_instrument;
    prepare_hit[2] <= recent_valid[1] && recent_instrument[1] == fetch_instrument;
  end

  // ==========================================================================
  // Prepare
  // ==========================================================================

  instrument_t          prepared;
  logic                 stale;
  logic                 leftover;

  // The state word is written a cycle after its update, so any of the three
  // updates before this one can be missing from the word read.
  always_comb begin
    if      (prepare_hit[0]) prepared = recent_state[0];
    else if (prepare_hit[1]) prepared = recent_state[1];
    else if (prepare_hit[2]) prepared = recent_state[2];
    else                     prepared = prepare_raw;
  end

  assign stale    = prepared.reset_epoch != tx_epoch[prepared.port];
  assign leftover = !sweep_on && prepared.absorbed != '0;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) update_valid <= 1'b0;
    else         update_valid <= prepare_valid;
  end

  // The commit sums read op_count here, a cycle early. It is final by then,
  // because the last level of an op is written before its COMMIT is granted.
  always_ff @(posedge clk_eng) begin
    update_kind         <= prepare_kind;
    update_instrument   <= prepare_instrument;
    update_port         <= prepare_port;
    update_priority     <= prepare_priority;
    update_side         <= prepare_side;
    update_read_refresh <= prepare_read_refresh;
    update_read         <= prepare_read;
    update_changed      <= prepare_changed;
    update_entry        <= prepare_entry;
    update_seq          <= prepare_seq;
    update_state        <= prepared;
    update_tail         <= ring_index(prepared.head, prepared.count);
    update_protect_tail <= ring_index(prepared.head, prepared.protect);
    update_head_next    <= ring_index(prepared.head, 5'd1);
    update_table_port   <= prepare_table_port;
    update_row          <= prepare_row;
    update_flush        <= sweep_on && prepared.flush_epoch != sweep_epoch;
    update_mark         <= prepared.mode == MODE_NORMAL && (stale || leftover);
    update_move         <= prepared.mode == MODE_NORMAL && !(stale || leftover)
                           && prepare_table_port != prepared.port;
    update_held         <= sweep_on
                           && (prepare_side ? prepared.ask_epoch : prepared.bid_epoch) != sweep_epoch;
    update_same_protect <= prepared.count == prepared.protect;
    update_count_info   <= count_info(prepared.count, op_count);
    update_protect_info <= count_info(prepared.protect, op_count);
    update_added_zero   <= op_count == '0;
    ring_read_address   <= prepare_row + STORE_W'(prepared.head);
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  logic [COUNT_W-1:0]   port_count [2];
  logic [1:0]           port_above;

  // A port move waits until the old port's framer has taken every delta
  // written up to the moment the instrument drained. One fence per port is
  // kept, and it only moves forward, so an instrument may wait a little
  // longer than its own deltas need.
  logic [15:0]          port_written [2];
  logic [15:0]          port_fence [2];
  logic [1:0]           port_sent;
  logic [15:0]          port_written_seen [2];
  logic [15:0]          port_framed [2];
  logic [31:0]          high_water_seen;

  // port_sent lags a fence update by a cycle, so it is held low in the
  // cycle after a fence moves.
  logic                 mark_seen;
  logic                 refresh_seen;

  // The framed count pairs the written count with the FIFO level of the
  // same cycle, so its lag only delays a move.
  always_ff @(posedge clk_eng) begin
    high_water_seen <= high_water;
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      port_written_seen[p] <= port_written[p];
      port_framed[p]       <= port_written_seen[p] - 16'(port_used[p]);
      port_sent[p]         <= $signed(port_framed[p] - port_fence[p]) >= 0
                              && !(store_valid && store_wait && store_old_port == p[0]);
      port_above[p]        <= {{(32 - COUNT_W){1'b0}}, port_count[p]} > high_water_seen;
    end
  end

  instrument_t          next;
  logic                 request;
  logic                 ring_store;
  entry_t               ring_store_entry;
  logic                 dequeue_read;
  logic [4:0]           start_base;
  logic                 commit_refresh;
  logic                 relist;
  logic                 relist_priority;
  logic                 wait_start;

  logic                 tail_at_base;

  assign tail_at_base = update_flush ? update_protect_tail == op_base : update_tail == op_base;

  // The count and protect of the new state are chosen among sums made in
  // the prepare stage, and count_zero and protect_zero follow them, so no
  // adder or compare sits behind the choice.
  always_comb begin
    logic [4:0]   tail;
    logic         held;
    count_info_t  counted;
    logic         count_zero;
    logic         protect_zero;

    next             = update_state;
    tail             = update_tail;
    counted          = update_count_info;
    request          = 1'b0;
    wait_start       = 1'b0;
    ring_store       = 1'b0;
    ring_store_entry = update_entry;
    dequeue_read     = 1'b0;
    start_write      = 1'b0;
    start_base       = '0;
    commit_refresh   = 1'b0;

    // Sweep flush
    if (update_flush) begin
      if (!update_same_protect) next.absorbed = 2'b11;
      next.count       = next.protect;
      next.flush_epoch = sweep_epoch;
      tail             = update_protect_tail;
      counted          = update_protect_info;
    end

    // Pending marks and moves
    if (update_mark) begin
      next    = marked(next, tail);
      request = 1'b1;
    end else if (update_move) begin
      if (counted.zero) begin
        next.mode  = MODE_WAIT;
        wait_start = 1'b1;
      end else begin
        next.mode = MODE_MOVING;
      end
    end else if (next.mode == MODE_WAIT && port_sent[next.port]) begin
      next.port = update_table_port;
      next      = marked(next, tail);
      request   = 1'b1;
    end

    // A mark empties the ring, so its sums start from zero
    count_zero   = counted.zero;
    protect_zero = update_protect_info.zero;
    if (request) begin
      count_zero          = 1'b1;
      protect_zero        = 1'b1;
      counted.commit      = op_count;
      counted.commit_zero = update_added_zero;
    end

    held = update_held;

    case (update_kind)
      ACT_ENQUEUE: begin
        if (next.mode == MODE_NORMAL) begin
          if (held) begin
            next.absorbed[update_side] = 1'b1;
          end else if (next.count == 5'(RING_SIZE)
                       || (next.count == 5'(RING_SIZE - 1) && port_above[next.port])) begin
            next       = conflated(next, tail);
            request    = next.mode == MODE_REQUEST;
            count_zero = protect_zero;
          end else begin
            ring_store = 1'b1;
            next.count = counted.up;
            count_zero = 1'b0;
          end
        end
      end

      ACT_DEQUEUE: begin
        if (update_priority) next.prioritized = 1'b0;
        else                 next.listed      = 1'b0;
        if (next.port == update_port && !count_zero) begin
          dequeue_read = 1'b1;
          next.head    = update_head_next;
          next.count   = counted.down;
          count_zero   = counted.one;
          if (!protect_zero) begin
            next.protect = update_protect_info.down;
            protect_zero = update_protect_info.one;
          end
        end
      end

      ACT_START: begin
        if (update_read_refresh) begin
          start_write = 1'b1;
        end else if (next.mode == MODE_NORMAL) begin
          if (counted.over_half) begin
            next       = conflated(next, tail);
            request    = next.mode == MODE_REQUEST;
            count_zero = protect_zero;
          end else begin
            start_write = 1'b1;
          end
        end
        start_base = tail;
        if (start_write) begin
          ring_store             = 1'b1;
          ring_store_entry       = '0;
          ring_store_entry.clear = 1'b1;
          ring_store_entry.side  = update_side;
        end
      end

      ACT_COMMIT: begin
        if (update_read_refresh) begin
          // A bid half that starts an empty ring is newer than any publish
          // reset so far. The ask half inherits that, so a reset between the
          // halves still forces a new refresh.
          if (op_write && tail_at_base) begin
            if (!update_side && count_zero) next.reset_epoch = tx_epoch[next.port];
            next.count     = counted.commit;
            next.protect   = counted.commit;
            count_zero     = counted.commit_zero;
            protect_zero   = counted.commit_zero;
            commit_refresh = 1'b1;
          end else begin
            next.absorbed[update_side] = 1'b1;
          end
          if (update_side && next.mode == MODE_REQUEST) next.mode = MODE_NORMAL;
        end else begin
          if (op_write && tail_at_base && next.mode == MODE_NORMAL
              && (update_changed || update_read || (held && next.absorbed[update_side]))) begin
            next.count     = counted.commit;
            next.protect   = counted.commit;
            count_zero     = counted.commit_zero;
            protect_zero   = counted.commit_zero;
            commit_refresh = 1'b1;
          end

          if (held) begin
            if (update_side) next.ask_epoch = sweep_epoch;
            else             next.bid_epoch = sweep_epoch;
          end

          // A change that could not be queued is refreshed later
          if (commit_refresh || next.mode != MODE_NORMAL)
            next.absorbed[update_side] = 1'b0;
          else if (update_changed || update_read)
            next.absorbed[update_side] = 1'b1;
        end
      end

      default: ;
    endcase

    // Move once drained
    if (next.mode == MODE_MOVING && count_zero) begin
      if (update_table_port == next.port) begin
        next.mode = MODE_REQUEST;
        request   = 1'b1;
      end else begin
        next.mode  = MODE_WAIT;
        wait_start = 1'b1;
      end
    end

    // A queued READ pair covers every publish reset so far
    if (request) next.reset_epoch = tx_epoch[next.port];

    // Relist
    relist          = 1'b0;
    relist_priority = 1'b0;
    if (!count_zero) begin
      if (sweep_on && !protect_zero && !next.prioritized) begin
        next.prioritized = 1'b1;
        relist_priority  = 1'b1;
      end else if (!next.listed && !next.prioritized) begin
        next.listed = 1'b1;
        relist      = 1'b1;
      end
    end else if (next.mode == MODE_WAIT && !next.listed) begin
      next.listed = 1'b1;
      relist      = 1'b1;
    end
  end

  assign start_done = update_valid && update_kind == ACT_START;

  // Both next positions are summed from registers, ahead of the choice
  logic [4:0]           start_next;

  assign start_next = update_flush ? ring_index(update_protect_tail, 5'd1)
                                   : ring_index(update_tail, 5'd1);

  // List pushes
  assign active_push             = store_valid ? store_push : '0;
  assign active_push_instrument  = store_instrument;
  assign refresh_push            = init_active || (store_valid && store_request);
  assign refresh_push_instrument = init_active ? init_pointer : store_instrument;

  // State write port
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      state_write  <= 1'b0;
      recent_valid <= '0;
    end else begin
      state_write  <= init_active || update_valid;
      recent_valid <= {recent_valid[0], update_valid};
    end
  end

  always_ff @(posedge clk_eng) begin
    state_write_address  <= init_active ? init_pointer : update_instrument;
    state_write_data     <= init_active ? init_state : next;
    recent_instrument[0] <= update_instrument;
    recent_state[0]      <= next;
    for (int k = 1; k < 3; k++) begin
      recent_instrument[k] <= recent_instrument[k - 1];
      recent_state[k]      <= recent_state[k - 1];
    end
  end

  always_ff @(posedge clk_eng) begin
    if (start_done) begin
      op_write    <= start_write;
      op_base     <= start_base;
      op_row      <= update_row;
      op_position <= start_write ? start_next : start_base;
    end else if (direct_write) begin
      op_position <= ring_index(op_position, 5'd1);
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op_started <= 1'b0;
    end else if (start_done) begin
      op_started <= 1'b1;
    end else if (consume && beat.last) begin
      op_started <= 1'b0;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      port_written[0] <= '0;
      port_written[1] <= '0;
      port_fence[0]   <= '0;
      port_fence[1]   <= '0;
      mark_count      <= '0;
      refresh_count   <= '0;
      mark_seen       <= 1'b0;
      refresh_seen    <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (pub_valid[p] && pub_ready[p]) port_written[p] <= port_written[p] + 1'b1;
        if (store_valid && store_wait && store_old_port == p[0])
          port_fence[p] <= port_written[p] + 16'(out_valid[p])
                           + 16'(store_dequeue && store_port == p[0]);
      end
      mark_seen    <= store_valid && store_request;
      refresh_seen <= store_valid && store_refresh;
      if (mark_seen)    mark_count    <= mark_count + 1'b1;
      if (refresh_seen) refresh_count <= refresh_count + 1'b1;
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) store_valid <= 1'b0;
    else         store_valid <= update_valid;
  end

  always_ff @(posedge clk_eng) begin
    store_dequeue    <= dequeue_read;
    store_port       <= update_port;
    store_instrument <= update_instrument;
    store_old_port   <= update_state.port;
    store_old_count  <= update_state.count;
    store_new_port   <= next.port;
    store_new_count  <= next.count;
    store_request    <= request;
    store_refresh    <= commit_refresh;
    store_wait       <= wait_start;
    store_push       <= '0;
    store_push[{relist_priority, next.port}] <= relist || relist_priority;
  end

  // Ring write port, shared by actions and refresh levels. An update that
  // may store owns the port in the next cycle, and a refresh level waits.
  assign store_owns_ring = update_valid && (update_kind == ACT_ENQUEUE || update_kind == ACT_START);

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      ring_write <= 1'b0;
      store_read <= 1'b0;
    end else begin
      ring_write <= store_owns_ring ? ring_store : direct_write;
      store_read <= update_valid && dequeue_read;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (store_owns_ring) begin
      ring_write_address <= update_row + STORE_W'(update_flush ? update_protect_tail : update_tail);
      ring_write_entry   <= ring_store_entry;
      ring_write_seq     <= update_seq;
    end else begin
      ring_write_address <= op_row + STORE_W'(op_position);
      ring_write_entry   <= level_entry(beat.side, beat.map, beat.price, beat.quantity);
      ring_write_seq     <= beat.merge_seq;
    end
  end

  // Queue lengths
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      port_count[0] <= '0;
      port_count[1] <= '0;
    end else if (store_valid) begin
      for (int p = 0; p < NUM_PUBLISH; p++)
        port_count[p] <= port_count[p]
                         - ((store_old_port == p[0]) ? COUNT_W'(store_old_count) : '0)
                         + ((store_new_port == p[0]) ? COUNT_W'(store_new_count) : '0);
    end
  end

  // ==========================================================================
  // Publish outputs
  // ==========================================================================

  logic [INSTR_W-1:0]   out_instrument;
  publish_delta_t       out_delta [2];
  logic [SEQ_W-1:0]     out_seq [2];

  // A dequeue that finds nothing to send holds its port off for a few
  // cycles, so instruments waiting on a port move cannot starve the input.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      out_busy           <= '0;
      out_load           <= '0;
      out_valid          <= '0;
      dequeue_holdoff[0] <= '0;
      dequeue_holdoff[1] <= '0;
    end else begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (update_valid && update_kind == ACT_DEQUEUE && update_port == p[0] && !dequeue_read)
          dequeue_holdoff[p] <= '1;
        else if (dequeue_holdoff[p] != '0)
          dequeue_holdoff[p] <= dequeue_holdoff[p] - 1'b1;

        if (issue_valid && issue_kind == ACT_DEQUEUE && issue_port == p[0])
          out_busy[p] <= 1'b1;
        else if (update_valid && update_kind == ACT_DEQUEUE && update_port == p[0] && !dequeue_read)
          out_busy[p] <= 1'b0;
        else if (out_load[p])
          out_busy[p] <= 1'b0;

        out_load[p] <= store_read && store_port == p[0];

        if (tx_in_reset[p])          out_valid[p] <= 1'b0;
        else if (out_load[p])        out_valid[p] <= 1'b1;
        else if (pub_ready[p])       out_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (store_read) out_instrument <= store_instrument;
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      if (out_load[p]) begin
        out_delta[p].kind       <= ring_q.clear ? PUBLISH_CLEAR : PUBLISH_LEVEL;
        out_delta[p].side       <= ring_q.side;
        out_delta[p].map        <= ring_q.map;
        out_delta[p].instrument <= out_instrument;
        out_delta[p].price      <= ring_q.price;
        out_delta[p].quantity   <= ring_q.quantity;
        out_delta[p].reserved   <= '0;
        out_seq[p]              <= ring_seq_q;
      end
    end
  end

  // The publish port refuses a transfer while its logic is in reset, so
  // pub_valid can stay up for the cycle in which tx_in_reset rises.
  assign pub_valid = out_valid;
  assign pub_delta = out_delta;

  // ==========================================================================
  // Trace
  // ==========================================================================

  assign trace_pub_valid = pub_valid & pub_ready;
  assign trace_pub_seq   = out_seq;
  assign trace_pub_delta = pub_delta;

endmodule
