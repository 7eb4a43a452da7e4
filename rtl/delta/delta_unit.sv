// ============================================================================
// delta_unit.sv
// Merge order, top-ten deltas and conflation
// ============================================================================

module delta_unit
  import cda_pkg::*;
(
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
  output logic [1:0]                  refresh_room,
  output logic                        refresh_counted,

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
  // Sizes and state word
  // ==========================================================================

  localparam int POSITION_W     = 14;
  localparam int QUEUE_SIZE     = 512;
  localparam int REFRESH_SIZE   = 2 * (TOP_LEVELS + 1);
  localparam int ROOM_REFRESHES = 8;
  localparam int HISTORY        = 3;

  typedef logic [POSITION_W-1:0] position_t;

  // position is the skip boundary while skip is set: every live delta of the
  // instrument queued below it is dropped unsent. Otherwise it is the first
  // position of the run that count covers, or the drain mark of a move.
  typedef struct packed {
    logic                 port;
    logic                 move;
    logic                 marked;
    logic                 listed;
    logic                 requested;
    logic                 pending;
    logic                 sweep_hold;
    logic [2:0]           sweep_epoch;
    logic                 tx_epoch;
    logic                 dirty;
    logic                 skip;
    position_t            position;
    logic [4:0]           count;
  } instrument_t;                                   // 32 bits

  typedef struct packed {
    logic                 skip;
    position_t            position;
    logic                 pending;
  } lookup_t;

  typedef enum logic [2:0] {
    ACT_DELTA   = 3'd0,
    ACT_START   = 3'd1,
    ACT_END     = 3'd2,
    ACT_STARTED = 3'd3,
    ACT_REQUEST = 3'd4,
    ACT_VISIT   = 3'd5
  } action_e;

  typedef enum logic [1:0] {
    PAIR_READ  = 2'd0,
    PAIR_PURGE = 2'd1,
    PAIR_CLEAR = 2'd2
  } pair_e;

  // Beat as it travels beside the action pipeline to the queue writes
  typedef struct packed {
    logic                 valid;
    logic                 live;
    logic                 second;
    logic                 pair;
    logic                 pair_first;
    logic                 pair_end;
    logic                 side_first;
    completion_t          beat;
  } carried_t;

  typedef struct packed {
    logic                 valid;
    action_e              kind;
    logic [INSTR_W-1:0]   instrument;
    logic                 two;
    pair_e                pair;
    logic                 changed;
    logic                 orphan;
    logic                 port;
  } action_t;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic [NUM_INSTRUMENTS-1:0]  table_copy;
  logic [31:0]                 high_water_seen;
  logic                        sweep_on;
  logic                        sweep_begin;
  logic [1:0]                  tx_reset_seen;
  logic [1:0]                  tx_reset_before;
  logic                        hint_valid;
  logic [INSTR_W-1:0]          hint_instrument;
  logic                        hint_taken;

  always_ff @(posedge clk_eng) begin
    table_copy      <= port_table;
    high_water_seen <= high_water;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      sweep_on        <= 1'b0;
      sweep_begin     <= 1'b0;
      tx_reset_seen   <= '0;
      tx_reset_before <= '0;
      hint_valid      <= 1'b0;
      hint_instrument <= '0;
    end else begin
      sweep_on        <= sweep_active;
      sweep_begin     <= sweep_start;
      tx_reset_seen   <= tx_in_reset;
      tx_reset_before <= tx_reset_seen;
      if (table_write) begin
        hint_valid      <= 1'b1;
        hint_instrument <= table_instrument;
      end else if (hint_taken) begin
        hint_valid      <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Order restore
  // ==========================================================================

  logic                 init_active;
  logic                 beat_valid;
  completion_t          beat;

  delta_order order (
    .clk        (clk_eng),
    .rst        (rst_eng),
    .comp_valid (comp_valid),
    .comp_ready (comp_ready),
    .comp       (comp),
    .hold       (init_active),
    .beat_valid (beat_valid),
    .beat       (beat)
  );

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic                 beat_host;
  logic                 beat_levels;
  logic                 beat_early;
  logic                 beat_pair;
  logic                 beat_first;
  pair_e                beat_pair_kind;
  logic                 op_open;
  logic                 pair_open;
  logic                 pair_changed;
  logic [SEQ_W-1:0]     released_seq;
  logic                 delta_start;
  logic                 pair_start;
  logic                 pair_end;
  carried_t             carried_a;

  always_comb begin
    beat_host   = beat.kind == OP_READ && beat.origin == READ_HOST;
    beat_levels = beat.kind == OP_UPDATE || beat.kind == OP_CORRECT;
    beat_early  = beat.kind == OP_PURGE && beat.origin == PURGE_EARLY;
    beat_pair   = (beat.kind == OP_READ && !beat_host) || (beat.kind == OP_PURGE && !beat_early)
                  || beat.kind == OP_CLEAR;
    beat_first  = !op_open;

    if (beat.kind == OP_PURGE)      beat_pair_kind = PAIR_PURGE;
    else if (beat.kind == OP_CLEAR) beat_pair_kind = PAIR_CLEAR;
    else                            beat_pair_kind = PAIR_READ;

    delta_start = beat_valid && beat_levels && beat_first && beat.level_valid;
    pair_start  = beat_valid && beat_pair && beat_first && !beat.side;
    pair_end    = beat_valid && beat_pair && beat.last && beat.side;

    carried_a            = '0;
    carried_a.valid      = beat_valid;
    carried_a.live       = beat_valid && beat_levels && beat.level_valid;
    carried_a.second     = !beat_first;
    carried_a.pair       = beat_valid && beat_pair;
    carried_a.pair_first = pair_start;
    carried_a.pair_end   = pair_end;
    carried_a.side_first = beat_first;
    carried_a.beat       = beat;
  end

  // A PURGE_LAST or CLEAR pair has reached the refresh queue, or made no
  // refresh, once its end beat has passed the write stage. The pulse is
  // delayed until refresh_room shows the pair at venue control, eight
  // cycles after stage A.
  logic [7:0] counted_delay;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) counted_delay <= '0;
    else         counted_delay <= {counted_delay[6:0], pair_end && beat.kind != OP_READ};
  end

  assign refresh_counted = counted_delay[7];

  // The changed flags of a PURGE_EARLY group and of both halves of the pair
  // that follows it are gathered for the pair's decision.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op_open      <= 1'b0;
      pair_open    <= 1'b0;
      pair_changed <= 1'b0;
      released_seq <= '1;
    end else if (beat_valid) begin
      op_open      <= !beat.last;
      released_seq <= beat.merge_seq;
      if (pair_start)     pair_open <= 1'b1;
      else if (pair_end)  pair_open <= 1'b0;
      if (pair_end)                      pair_changed <= 1'b0;
      else if (beat_early || beat_pair)  pair_changed <= pair_changed | beat.changed;
    end
  end

  // Host READ beats and the negative quantity count
  logic negative_seen;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      host_read_valid <= 1'b0;
      negative_seen   <= 1'b0;
      negative_count  <= '0;
    end else begin
      host_read_valid <= beat_valid && beat_host;
      negative_seen   <= beat_valid && !beat_host && beat.level_valid && beat.quantity[AGG_W-1];
      if (negative_seen) negative_count <= negative_count + 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    host_read_beat <= beat;
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================

  // Every state word is written once after reset. The port of each
  // instrument is looked up in two registered steps ahead of its write.
  logic [INSTR_W-1:0]   init_pointer;
  logic [INSTR_W-1:0]   init_ahead [2];
  logic [15:0]          init_group;
  logic                 init_port;
  logic [2:0]           sweep_epoch;
  logic [1:0]           tx_epoch;
  instrument_t          init_state;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      init_active   <= 1'b1;
      init_pointer  <= '0;
      init_ahead[0] <= INSTR_W'(1);
      init_ahead[1] <= INSTR_W'(2);
    end else if (init_active) begin
      init_pointer  <= init_pointer + 1'b1;
      init_ahead[0] <= init_ahead[0] + 1'b1;
      init_ahead[1] <= init_ahead[1] + 1'b1;
      if (init_pointer == INSTR_W'(NUM_INSTRUMENTS - 1)) init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      init_group <= table_copy[15:0];
      init_port  <= table_copy[0];
    end else begin
      init_group <= table_copy[{init_ahead[1][INSTR_W-1:4], 4'd0} +: 16];
      init_port  <= init_group[init_ahead[0][3:0]];
    end
  end

  always_comb begin
    init_state             = '0;
    init_state.port        = init_port;
    init_state.sweep_epoch = sweep_epoch;
    init_state.tx_epoch    = tx_epoch[init_port];
  end

  // ==========================================================================
  // Work sources
  // ==========================================================================

  // Start events of the ports' refreshes
  logic [1:0]           started_valid;
  logic [INSTR_W-1:0]   started_instrument [2];
  logic [1:0]           started_take;
  logic [3:0]           started_used [2];
  logic [1:0]           started_room;
  logic [1:0]           started_push;
  logic [INSTR_W-1:0]   started_push_instrument [2];

  for (genvar p = 0; p < NUM_PUBLISH; p++) begin : g_started
    delta_fifo #(.WIDTH(INSTR_W), .ADDR_WIDTH(3)) events (
      .clk         (clk_eng),
      .rst         (rst_eng),
      .write_valid (started_push[p]),
      .write_data  (started_push_instrument[p]),
      .read_valid  (started_valid[p]),
      .read_ready  (started_take[p]),
      .read_data   (started_instrument[p]),
      .used        (started_used[p])
    );

    // A refresh checks the room when it is chosen and pushes its event at
    // the handshake, and a move release can push in between. The room is
    // registered, so up to five events can be held, and eight are provided.
    always_ff @(posedge clk_eng) begin
      if (rst_eng) started_room[p] <= 1'b0;
      else         started_room[p] <= started_used[p] <= 4'd2;
    end
  end

  // Request lists, one per port, in one block RAM
  logic [INSTR_W-1:0]   list_ram [1024];
  logic [INSTR_W:0]     list_tail [2];
  logic [INSTR_W:0]     list_fetch [2];
  logic [1:0]           list_head_valid;
  logic [INSTR_W-1:0]   list_head [2];
  logic [1:0]           list_flight;
  logic                 list_fetch_port;
  logic                 list_fetching;
  logic [INSTR_W-1:0]   list_q;
  logic [1:0]           list_take;

  logic                 push_valid;
  logic                 push_port;
  logic [INSTR_W-1:0]   push_instrument;

  always_ff @(posedge clk_eng) begin
    if (push_valid) list_ram[{push_port, list_tail[push_port][INSTR_W-1:0]}] <= push_instrument;
  end

  always_comb begin
    logic [1:0] want;
    for (int p = 0; p < NUM_PUBLISH; p++)
      want[p] = !list_head_valid[p] && list_flight[p] == 1'b0 && list_fetch[p] != list_tail[p];
    list_fetching   = want != '0;
    list_fetch_port = want[0] ? 1'b0 : 1'b1;
  end

  always_ff @(posedge clk_eng) begin
    if (list_fetching) list_q <= list_ram[{list_fetch_port, list_fetch[list_fetch_port][INSTR_W-1:0]}];
  end

  logic                 list_landing;
  logic                 list_landing_port;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        list_tail[p]  <= '0;
        list_fetch[p] <= '0;
      end
      list_head_valid   <= '0;
      list_flight       <= '0;
      list_landing      <= 1'b0;
      list_landing_port <= 1'b0;
    end else begin
      if (push_valid) list_tail[push_port] <= list_tail[push_port] + 1'b1;
      if (list_fetching) begin
        list_fetch[list_fetch_port]  <= list_fetch[list_fetch_port] + 1'b1;
        list_flight[list_fetch_port] <= 1'b1;
      end
      list_landing      <= list_fetching;
      list_landing_port <= list_fetch_port;
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (list_landing && list_landing_port == p[0]) begin
          list_head_valid[p] <= 1'b1;
          list_flight[p]     <= 1'b0;
        end else if (list_take[p]) begin
          list_head_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    for (int p = 0; p < NUM_PUBLISH; p++)
      if (list_landing && list_landing_port == p[0]) list_head[p] <= list_q;
  end

  // ==========================================================================
  // Action arbitration
  // ==========================================================================

  // A completion beat that needs the state word takes the slot in the cycle
  // it arrives, so the order restore never waits. Every other cycle goes to
  // start events, READ requests, table writes and the walker, in that order.
  logic [1:0]           request_busy;
  logic [1:0]           outstanding;
  logic [1:0]           refresh_low;
  logic [1:0]           request_ready;
  logic [INSTR_W-1:0]   walk_pointer;
  logic                 source_turn;
  logic                 walk_wrap;
  action_t              action_a;
  logic                 started_pick;
  logic                 request_pick;

  always_comb begin
    for (int p = 0; p < NUM_PUBLISH; p++)
      request_ready[p] = list_head_valid[p] && !request_busy[p] && !outstanding[p] && !sweep_on
                         && refresh_low[p];
    started_pick = started_valid[source_turn] ? source_turn : !source_turn;
    request_pick = request_ready[source_turn] ? source_turn : !source_turn;
  end

  always_comb begin
    action_a     = '0;
    started_take = '0;
    list_take    = '0;
    hint_taken   = 1'b0;
    walk_wrap    = 1'b0;

    if (delta_start) begin
      action_a.valid      = 1'b1;
      action_a.kind       = ACT_DELTA;
      action_a.instrument = beat.instrument;
      action_a.two        = !beat.last;
    end else if (pair_start || pair_end) begin
      action_a.valid      = 1'b1;
      action_a.kind       = pair_start ? ACT_START : ACT_END;
      action_a.instrument = beat.instrument;
      action_a.pair       = beat_pair_kind;
      action_a.changed    = pair_changed | beat.changed;
      action_a.orphan     = !pair_open;
    end else if (init_active) begin
      action_a = '0;
    end else if (started_valid != '0) begin
      action_a.valid              = 1'b1;
      action_a.kind               = ACT_STARTED;
      action_a.instrument         = started_instrument[started_pick];
      action_a.port               = started_pick;
      started_take[started_pick]  = 1'b1;
    end else if (request_ready != '0) begin
      action_a.valid              = 1'b1;
      action_a.kind               = ACT_REQUEST;
      action_a.instrument         = list_head[request_pick];
      action_a.port               = request_pick;
      list_take[request_pick]     = 1'b1;
    end else if (hint_valid) begin
      action_a.valid      = 1'b1;
      action_a.kind       = ACT_VISIT;
      action_a.instrument = hint_instrument;
      hint_taken          = !table_write;
    end else begin
      action_a.valid      = 1'b1;
      action_a.kind       = ACT_VISIT;
      action_a.instrument = walk_pointer;
      walk_wrap           = walk_pointer == INSTR_W'(NUM_INSTRUMENTS - 1);
    end
  end

  // The walker visits every instrument in turn. A publish reset is applied
  // only where a pass begins, so every instrument sees each epoch change
  // before the next one and one epoch bit per instrument is enough.
  logic [1:0]           tx_request;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      walk_pointer <= '0;
      source_turn  <= 1'b0;
      tx_epoch     <= '0;
      tx_request   <= '0;
      sweep_epoch  <= '0;
    end else begin
      source_turn <= !source_turn;
      if (sweep_begin) sweep_epoch <= sweep_epoch + 1'b1;
      if (action_a.valid && action_a.kind == ACT_VISIT && !hint_valid) walk_pointer <= walk_pointer + 1'b1;
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (walk_wrap && tx_request[p]) begin
          tx_epoch[p]   <= !tx_epoch[p];
          tx_request[p] <= 1'b0;
        end
        if (tx_reset_seen[p] && !tx_reset_before[p] && !init_active) tx_request[p] <= 1'b1;
      end
    end
  end

`ifndef CDA_SYNTH
  // A skip position is compared within half of its 14-bit range, so every
  // instrument must be visited before its port appends another 7,680 live
  // deltas. One append per cycle is the most a port can take, so a pass that
  // takes fewer cycles is safe. The testbench stops on a longer one.
  int unsigned walk_cycles;

  always_ff @(posedge clk_eng) begin
    if (rst_eng || walk_wrap) walk_cycles <= 0;
    else                      walk_cycles <= walk_cycles + 1;
    if (!rst_eng && walk_cycles == (1 << (POSITION_W - 1)) - QUEUE_SIZE)
      $error("delta_unit: walker pass longer than %0d cycles", walk_cycles);
  end
`endif

  // ==========================================================================
  // State RAMs
  // ==========================================================================

  // The state word is read by the action pipeline, and a copy of its skip
  // and pending fields is read by the two ports' live queues.
  instrument_t          state_ram [NUM_INSTRUMENTS];
  lookup_t              lookup_ram [NUM_INSTRUMENTS];
  logic                 state_write;
  logic [INSTR_W-1:0]   state_write_address;
  instrument_t          state_write_data;
  instrument_t          state_q;

  always_ff @(posedge clk_eng) begin
    if (state_write) begin
      state_ram[state_write_address]  <= state_write_data;
      lookup_ram[state_write_address] <= '{skip:     state_write_data.skip,
                                           position: state_write_data.position,
                                           pending:  state_write_data.pending};
    end
  end

  // ==========================================================================
  // Action pipeline
  // ==========================================================================

  // Stages: arbitration (A), RAM address (R), RAM data (M), prepare (P),
  // execute (X) and write (W). A word read in M can miss the writes of the
  // four actions ahead of it. The three older ones are bypassed in P and the
  // last one in X, which keeps the loop through X to a two-way select.
  action_t              action_r;
  action_t              action_m;
  action_t              action_p;
  action_t              action_x;
  carried_t             carried_r;
  carried_t             carried_m;
  carried_t             carried_p;
  carried_t             carried_x;
  carried_t             carried_w;

  logic [15:0]          group_m;
  logic                 table_p;
  logic                 table_x;
  instrument_t          raw_p;
  instrument_t          prepared_x;
  logic                 prepared_below_x;
  logic                 prepared_at_x;
  logic                 hit_last_x;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      action_r.valid  <= 1'b0;
      action_m.valid  <= 1'b0;
      action_p.valid  <= 1'b0;
      action_x.valid  <= 1'b0;
      carried_r.valid <= 1'b0;
      carried_m.valid <= 1'b0;
      carried_p.valid <= 1'b0;
      carried_x.valid <= 1'b0;
      carried_w.valid <= 1'b0;
    end else begin
      action_r  <= action_a;
      action_m  <= action_r;
      action_p  <= action_m;
      action_x  <= action_p;
      carried_r <= carried_a;
      carried_m <= carried_r;
      carried_p <= carried_m;
      carried_x <= carried_p;
      carried_w <= carried_x;
    end
  end

  // R and M
  always_ff @(posedge clk_eng) begin
    state_q <= state_ram[action_r.instrument];
    group_m <= table_copy[{action_r.instrument[INSTR_W-1:4], 4'd0} +: 16];
    table_p <= group_m[action_m.instrument[3:0]];
    raw_p   <= state_q;
  end

  // P: distances from the port's read point, and the bypass of the three
  // writes before the last one. The last one is bypassed in X.
  position_t            live_consumed_seen [2];
  logic [INSTR_W-1:0]   history_instrument [HISTORY];
  logic [HISTORY-1:0]   history_valid;
  instrument_t          history_state [HISTORY];
  logic [HISTORY-1:0]   history_below;
  logic [HISTORY-1:0]   history_at;

  always_ff @(posedge clk_eng) begin
    position_t  distance;
    logic       taken;
    distance         = raw_p.position - live_consumed_seen[raw_p.port];
    prepared_x       <= raw_p;
    prepared_at_x    <= !distance[POSITION_W-1];
    prepared_below_x <= !distance[POSITION_W-1] && distance != '0;
    taken            = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      if (!taken && history_valid[k] && history_instrument[k] == action_p.instrument) begin
        prepared_x       <= history_state[k];
        prepared_at_x    <= history_at[k];
        prepared_below_x <= history_below[k];
        taken            = 1'b1;
      end
    end
    hit_last_x <= action_x.valid && action_x.instrument == action_p.instrument;
    table_x    <= table_p;
  end

  // ==========================================================================
  // Execute
  // ==========================================================================

  position_t            alloc [2];
  logic [9:0]           live_free [2];
  logic [1:0]           taken_w [2];
  logic [3:0]           live_room [2];
  logic [1:0]           live_above;
  logic [1:0]           pair_room;
  logic [1:0]           move_room;
  logic                 lock;
  logic                 pair_ok;
  logic                 pair_port;

  instrument_t          prev;
  logic                 prev_below;
  logic                 prev_at;

  instrument_t          next;
  logic                 next_below;
  logic                 next_at;
  logic                 x_append;
  logic                 x_pair_port;
  logic                 x_pair_ok;
  logic                 x_commit;
  logic                 x_request;
  logic                 x_move;
  logic                 w_move;
  logic                 x_move_port;
  logic                 x_push;
  logic                 x_mark;
  logic                 x_read_done;

  assign prev       = hit_last_x ? history_state[0] : prepared_x;
  assign prev_below = hit_last_x ? history_below[0] : prepared_below_x;
  assign prev_at    = hit_last_x ? history_at[0] : prepared_at_x;

  always_comb begin
    instrument_t  state;
    logic         unread_below;
    logic         unread_at;
    logic         tx_mark;
    logic         mark;
    logic         absorb;
    logic         room;
    logic [4:0]   queued;
    logic         make;
    logic [5:0]   grown;

    state        = prev;
    unread_below = prev_below;
    unread_at    = prev_at;
    x_append     = 1'b0;
    x_pair_port  = prev.port;
    x_pair_ok    = 1'b0;
    x_commit     = 1'b0;
    x_request    = 1'b0;
    x_move       = 1'b0;
    x_move_port  = prev.port;
    x_push       = 1'b0;
    x_mark       = 1'b0;
    x_read_done  = 1'b0;
    make         = 1'b0;
    absorb       = 1'b0;
    room         = 1'b0;
    queued       = '0;
    grown        = '0;

    // Catch up with sweeps, publish resets and table writes
    if (state.sweep_epoch != sweep_epoch) begin
      state.sweep_hold  = 1'b1;
      state.sweep_epoch = sweep_epoch;
    end

    tx_mark        = state.tx_epoch != tx_epoch[state.port];
    state.tx_epoch = tx_epoch[state.port];
    mark           = tx_mark;

    if (state.skip && !unread_below) begin
      state.skip = 1'b0;
      if (state.move) begin
        state.position = alloc[state.port];
        unread_below   = 1'b1;
        unread_at      = 1'b1;
      end
    end

    if (!state.move && table_x != state.port) begin
      state.move  = 1'b1;
      state.count = '0;
      if (!state.skip) begin
        state.position = alloc[state.port];
        unread_below   = 1'b1;
        unread_at      = 1'b1;
      end
    end

    case (action_x.kind)
      ACT_DELTA: begin
        absorb = state.marked || state.sweep_hold || state.move || tx_mark;
        room   = live_room[state.port][2'(action_x.two) + taken_w[state.port]];
        queued = (state.skip || unread_at) ? state.count : '0;
        grown  = {1'b0, state.count} + (action_x.two ? 6'd2 : 6'd1);
        if (absorb) begin
          state.dirty = 1'b1;
        end else if (!room || (live_above[state.port] && queued >= 5'(REFRESH_SIZE))) begin
          mark = 1'b1;
        end else begin
          x_append = 1'b1;
          if (state.skip || (unread_at && state.count != '0)) begin
            state.count = grown[5] ? 5'd31 : grown[4:0];
          end else begin
            state.position = alloc[state.port];
            state.count    = action_x.two ? 5'd2 : 5'd1;
            unread_below   = 1'b1;
            unread_at      = 1'b1;
          end
        end
      end

      ACT_START: begin
        x_pair_ok = pair_room[state.port] && !state.pending;
      end

      ACT_END: begin
        make = action_x.pair != PAIR_PURGE || state.dirty || action_x.changed || tx_mark;
        if (make && pair_ok && !action_x.orphan && pair_port == state.port) begin
          x_commit       = 1'b1;
          state.pending  = 1'b1;
          state.skip     = 1'b1;
          state.position = alloc[state.port];
          state.count    = '0;
          state.marked   = 1'b0;
          state.dirty    = 1'b0;
          unread_below   = 1'b1;
          unread_at      = 1'b1;
          mark           = 1'b0;
        end else if (make) begin
          mark = 1'b1;
        end
        if (action_x.pair != PAIR_READ) state.sweep_hold = 1'b0;
        if (action_x.pair == PAIR_READ) begin
          state.requested = 1'b0;
          x_read_done     = 1'b1;
        end
      end

      ACT_STARTED: begin
        state.pending = 1'b0;
      end

      ACT_REQUEST: begin
        state.listed = 1'b0;
        if ((state.marked || mark) && !state.requested && !state.sweep_hold && !state.move
            && !state.pending && state.port == action_x.port && !outstanding[action_x.port]
            && !sweep_on) begin
          state.requested = 1'b1;
          x_request       = 1'b1;
        end
      end

      default: begin
        // A hold left over from a sweep that has ended
        if (!sweep_on && state.sweep_hold) begin
          state.sweep_hold = 1'b0;
          if (state.dirty) mark = 1'b1;
        end

        // Move once the old port holds nothing of the instrument
        if (state.move && !state.skip && !unread_below && !state.pending && !state.requested
            && !state.listed && !lock && !w_move && move_room[state.port]) begin
          x_move         = 1'b1;
          state.port     = table_x;
          state.move     = 1'b0;
          state.tx_epoch = tx_epoch[table_x];
          state.count    = '0;
          state.pending  = 1'b1;
          mark           = 1'b1;
        end
      end
    endcase

    if (mark) begin
      x_mark       = !state.marked;
      state.marked = 1'b1;
      state.dirty  = 1'b1;
    end

    if (state.marked && !state.listed && !state.requested && !state.sweep_hold && !state.move
        && !state.pending) begin
      state.listed = 1'b1;
      x_push       = 1'b1;
    end

    next       = state;
    next_below = unread_below;
    next_at    = unread_at;
  end

  // ==========================================================================
  // Write stage registers
  // ==========================================================================

  logic                 w_valid;
  action_e              w_kind;
  logic [INSTR_W-1:0]   w_instrument;
  instrument_t          w_state;
  logic                 w_append;
  logic                 w_old_port;
  position_t            w_base;
  logic                 w_pair_port;
  logic                 w_pair_ok;
  logic                 w_commit;
  logic                 w_request;
  logic                 w_request_port;
  logic                 w_move_port;
  logic                 w_push;
  logic                 w_mark;
  logic                 w_read_done;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      w_valid     <= 1'b0;
      w_append    <= 1'b0;
      w_commit    <= 1'b0;
      w_request   <= 1'b0;
      w_move      <= 1'b0;
      w_push      <= 1'b0;
      w_mark      <= 1'b0;
      w_read_done <= 1'b0;
    end else begin
      w_valid     <= action_x.valid;
      w_append    <= action_x.valid && x_append;
      w_commit    <= action_x.valid && x_commit;
      w_request   <= action_x.valid && x_request;
      w_move      <= action_x.valid && x_move;
      w_push      <= action_x.valid && x_push;
      w_mark      <= action_x.valid && x_mark;
      w_read_done <= action_x.valid && x_read_done;
    end
  end

  always_ff @(posedge clk_eng) begin
    w_kind         <= action_x.kind;
    w_instrument   <= action_x.instrument;
    w_state        <= next;
    w_old_port     <= prev.port;
    w_base         <= alloc[prev.port];
    w_pair_port    <= x_pair_port;
    w_pair_ok      <= x_pair_ok;
    w_request_port <= action_x.port;
    w_move_port    <= x_move_port;
  end

  // Bypass history, newest first
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], action_x.valid};
    end
  end

  always_ff @(posedge clk_eng) begin
    history_instrument[0] <= action_x.instrument;
    history_state[0]      <= next;
    history_below[0]      <= next_below;
    history_at[0]         <= next_at;
    for (int k = 1; k < HISTORY; k++) begin
      history_instrument[k] <= history_instrument[k - 1];
      history_state[k]      <= history_state[k - 1];
      history_below[k]      <= history_below[k - 1];
      history_at[k]         <= history_at[k - 1];
    end
  end

  assign state_write         = init_active || w_valid;
  assign state_write_address = init_active ? init_pointer : w_instrument;
  assign state_write_data    = init_active ? init_state : w_state;

  // The pair decision of the START action holds until the pair's END
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      pair_ok   <= 1'b0;
      pair_port <= 1'b0;
    end else if (action_x.valid && action_x.kind == ACT_START) begin
      pair_ok   <= x_pair_ok;
      pair_port <= x_pair_port;
    end
  end

  // ==========================================================================
  // Live queue allocation
  // ==========================================================================

  logic [1:0]           live_consume;
  position_t            live_consumed [2];

  // The queue position moves in the execute stage. The free count follows a
  // cycle later, so the room test subtracts what the action just ahead
  // took, from flags formed beside the execute stage.
  always_comb begin
    for (int p = 0; p < NUM_PUBLISH; p++)
      for (int k = 0; k < 4; k++)
        live_room[p][k] = live_free[p] > 10'(k);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        alloc[p]     <= '0;
        live_free[p] <= 10'(QUEUE_SIZE);
        taken_w[p]   <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        taken_w[p]   <= '0;
        live_free[p] <= live_free[p] + 10'(live_consume[p]) - 10'(taken_w[p]);
        if (action_x.valid && x_append && prev.port == p[0]) begin
          alloc[p]   <= alloc[p] + (action_x.two ? POSITION_W'(2) : POSITION_W'(1));
          taken_w[p] <= action_x.two ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // A mark above HIGH_WATER may come up to three deltas late, because the
  // flag is formed from the free count of the cycle before.
  logic [9:0]           high_water_limit;

  always_ff @(posedge clk_eng) begin
    high_water_limit <= high_water_seen[31:10] != '0 ? 10'h3ff : high_water_seen[9:0];
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      live_consumed_seen[p] <= live_consumed[p];
      live_above[p]         <= 10'(QUEUE_SIZE) - live_free[p] > high_water_limit;
    end
  end

  // ==========================================================================
  // Queue writes
  // ==========================================================================

  logic                 live_write [2];
  logic [8:0]           live_write_address;
  position_t            live_written [2];
  logic                 op_append;
  logic                 op_port;
  position_t            op_next;

  logic                 refresh_write [2];
  logic [8:0]           refresh_write_address;
  completion_t          refresh_write_beat;
  logic                 refresh_write_first;
  logic                 refresh_write_last;
  logic                 refresh_write_clear;
  logic                 refresh_write_both;
  position_t            refresh_tail [2];
  position_t            refresh_consumed [2];
  logic [1:0]           refresh_sent;
  logic [9:0]           refresh_deltas [2];

  logic                 tentative_port;
  logic                 tentative_ok;
  position_t            tentative;
  logic [4:0]           tentative_deltas;

  // Live deltas go to the port and position that the action chose. The
  // second delta of an op follows the first.
  logic                 live_append;
  logic                 live_port;
  position_t            live_position;

  always_comb begin
    if (!carried_w.second) begin
      live_append   = w_append;
      live_port     = w_old_port;
      live_position = w_base;
    end else begin
      live_append   = op_append;
      live_port     = op_port;
      live_position = op_next;
    end
    for (int p = 0; p < NUM_PUBLISH; p++)
      live_write[p] = carried_w.valid && carried_w.live && live_append && live_port == p[0];
    live_write_address = live_position[8:0];
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op_append       <= 1'b0;
      live_written[0] <= '0;
      live_written[1] <= '0;
    end else if (carried_w.valid && carried_w.live) begin
      op_append <= live_append;
      if (live_append) live_written[live_port] <= live_position + 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (carried_w.valid && carried_w.live) begin
      op_port <= live_port;
      op_next <= live_position + 1'b1;
    end
  end

  // Refresh entries are written beyond the committed tail and become
  // visible to the port only when the pair commits. The pair's last entry
  // is marked when its END beat is written, or written again with the mark
  // when that beat holds no level. A move clear is written and committed at
  // once, and never meets a pair because moves wait for the lock.
  logic                 pair_write_port;
  logic                 pair_write_ok;
  position_t            pair_write_position;
  logic [4:0]           pair_write_deltas;
  logic                 pair_writes;
  completion_t          previous_beat;
  logic                 previous_first;
  logic                 previous_clear;
  logic [8:0]           previous_address;

  always_comb begin
    pair_write_port     = carried_w.pair_first ? w_pair_port : tentative_port;
    pair_write_ok       = carried_w.pair_first ? w_pair_ok : tentative_ok;
    pair_write_position = carried_w.pair_first ? refresh_tail[w_pair_port] : tentative;
    pair_write_deltas   = carried_w.pair_first ? '0 : tentative_deltas;
    pair_writes         = carried_w.valid && carried_w.pair && pair_write_ok
                          && (carried_w.side_first || carried_w.beat.level_valid);

    refresh_write_beat    = carried_w.beat;
    refresh_write_first   = carried_w.pair_first;
    refresh_write_last    = carried_w.pair_end;
    refresh_write_clear   = carried_w.side_first;
    refresh_write_both    = 1'b0;
    refresh_write_address = pair_write_position[8:0];
    for (int p = 0; p < NUM_PUBLISH; p++)
      refresh_write[p] = pair_writes && pair_write_port == p[0];

    if (carried_w.valid && carried_w.pair_end && pair_write_ok && !pair_writes) begin
      refresh_write_beat    = previous_beat;
      refresh_write_first   = previous_first;
      refresh_write_clear   = previous_clear;
      refresh_write_address = previous_address;
      for (int p = 0; p < NUM_PUBLISH; p++)
        refresh_write[p] = pair_write_port == p[0];
    end

    if (w_move) begin
      refresh_write_beat            = '0;
      refresh_write_beat.instrument = w_instrument;
      refresh_write_beat.merge_seq  = released_seq;
      refresh_write_first           = 1'b1;
      refresh_write_last            = 1'b1;
      refresh_write_clear           = 1'b1;
      refresh_write_both            = 1'b1;
      refresh_write_address         = refresh_tail[w_move_port][8:0];
      for (int p = 0; p < NUM_PUBLISH; p++)
        refresh_write[p] = w_move_port == p[0];
    end
  end

  always_ff @(posedge clk_eng) begin
    if (pair_writes) begin
      previous_beat    <= carried_w.beat;
      previous_first   <= carried_w.pair_first;
      previous_clear   <= carried_w.side_first;
      previous_address <= pair_write_position[8:0];
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      tentative_port   <= 1'b0;
      tentative_ok     <= 1'b0;
      tentative        <= '0;
      tentative_deltas <= '0;
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        refresh_tail[p]   <= '0;
        refresh_deltas[p] <= '0;
      end
    end else begin
      if (carried_w.valid && carried_w.pair) begin
        tentative_port   <= pair_write_port;
        tentative_ok     <= pair_write_ok;
        tentative        <= pair_write_position + POSITION_W'(pair_writes);
        tentative_deltas <= pair_write_deltas + 5'(pair_write_ok && carried_w.side_first)
                            + 5'(pair_write_ok && carried_w.beat.level_valid);
      end

      for (int p = 0; p < NUM_PUBLISH; p++) begin
        logic [9:0] added;
        added = '0;
        if (w_move && w_move_port == p[0]) begin
          refresh_tail[p] <= refresh_tail[p] + 1'b1;
          added           = 10'd2;
        end
        if (w_commit && carried_w.pair_end && pair_write_port == p[0]) begin
          refresh_tail[p] <= pair_write_position + POSITION_W'(pair_writes);
          added           = 10'(pair_write_deltas) + 10'(carried_w.side_first)
                            + 10'(carried_w.beat.level_valid);
        end
        refresh_deltas[p] <= refresh_deltas[p] + added - 10'(refresh_sent[p]);
      end
    end
  end

  // ==========================================================================
  // Pair lock, requests and list pushes
  // ==========================================================================

  logic [2:0]           lock_hold;

  always_ff @(posedge clk_eng) begin
    if (rst_eng)       lock_hold <= '0;
    else if (pair_end) lock_hold <= 3'd6;
    else if (lock_hold != '0) lock_hold <= lock_hold - 1'b1;
  end

  assign lock = pair_open || pair_start || lock_hold != '0;

  assign push_valid      = w_push;
  assign push_port       = w_state.port;
  assign push_instrument = w_instrument;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      request_busy <= '0;
      outstanding  <= '0;
    end else begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (list_take[p]) request_busy[p] <= 1'b1;
        else if (w_valid && w_kind == ACT_REQUEST && w_request_port == p[0]) request_busy[p] <= 1'b0;
        if (w_request && w_request_port == p[0]) outstanding[p] <= 1'b1;
        else if (w_read_done && w_old_port == p[0]) outstanding[p] <= 1'b0;
      end
    end
  end

  // At most one READ pair per port is outstanding, so two entries suffice
  delta_fifo #(.WIDTH(INSTR_W), .ADDR_WIDTH(1)) requests (
    .clk         (clk_eng),
    .rst         (rst_eng),
    .write_valid (w_request),
    .write_data  (w_instrument),
    .read_valid  (refresh_valid),
    .read_ready  (refresh_ready),
    .read_data   (refresh_instrument),
    .used        ()
  );

  // One move at a time per port, from the move until the port has seen its
  // CLEAR pair read by the framer. move_room follows move_busy a cycle late,
  // so a move also waits out the cycle after any other move (w_move).
  logic [1:0]           move_busy;
  logic [1:0]           move_released;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      move_busy <= '0;
    end else begin
      for (int p = 0; p < NUM_PUBLISH; p++) begin
        if (action_x.valid && x_move && prev.port == p[0]) move_busy[p] <= 1'b1;
        else if (move_released[p])                         move_busy[p] <= 1'b0;
      end
    end
  end

  // Room for the sweep's next pair, counting the READ pair on its way
  always_ff @(posedge clk_eng) begin
    for (int p = 0; p < NUM_PUBLISH; p++) begin
      position_t held;
      held = refresh_tail[p] - refresh_consumed[p];
      pair_room[p]   <= held <= POSITION_W'(QUEUE_SIZE - REFRESH_SIZE - 2);
      move_room[p]   <= (held <= POSITION_W'(QUEUE_SIZE - 4)) && !move_busy[p];
      refresh_low[p] <= refresh_deltas[p] < 10'(REFRESH_SIZE);
      if (rst_eng || init_active)
        refresh_room[p] <= 1'b0;
      else
        refresh_room[p] <= held + (outstanding[p] ? POSITION_W'(REFRESH_SIZE) : '0)
                           <= POSITION_W'(QUEUE_SIZE - ROOM_REFRESHES * REFRESH_SIZE);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      mark_count    <= '0;
      refresh_count <= '0;
    end else begin
      if (w_mark)   mark_count    <= mark_count + 1'b1;
      if (w_commit) refresh_count <= refresh_count + 32'd2;
    end
  end

  // ==========================================================================
  // Publish ports
  // ==========================================================================

  // The ports take turns at the lookup copy, one read every second cycle
  // each. A result returns two cycles after its request.
  logic                 lookup_phase;
  logic [1:0]           lookup_valid;
  logic [INSTR_W-1:0]   lookup_instrument [2];
  lookup_t              lookup_q;
  lookup_t              lookup_data;
  logic [1:0]           lookup_flight [2];

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      lookup_phase     <= 1'b0;
      lookup_flight[0] <= '0;
      lookup_flight[1] <= '0;
    end else begin
      lookup_phase <= !lookup_phase;
      for (int p = 0; p < NUM_PUBLISH; p++)
        lookup_flight[p] <= {lookup_flight[p][0], lookup_valid[p]};
    end
  end

  always_ff @(posedge clk_eng) begin
    lookup_q    <= lookup_ram[lookup_instrument[lookup_phase]];
    lookup_data <= lookup_q;
  end

  for (genvar p = 0; p < NUM_PUBLISH; p++) begin : g_port
    delta_port service (
      .clk                   (clk_eng),
      .rst                   (rst_eng),
      .live_write            (live_write[p]),
      .live_write_joined     (!carried_w.second && !carried_w.beat.last),
      .live_write_address    (live_write_address),
      .live_write_beat       (carried_w.beat),
      .live_written          (live_written[p]),
      .live_consumed         (live_consumed[p]),
      .live_consume          (live_consume[p]),
      .refresh_write         (refresh_write[p]),
      .refresh_write_address (refresh_write_address),
      .refresh_write_beat    (refresh_write_beat),
      .refresh_write_first   (refresh_write_first),
      .refresh_write_last    (refresh_write_last),
      .refresh_write_clear   (refresh_write_clear),
      .refresh_write_both    (refresh_write_both),
      .refresh_tail          (refresh_tail[p]),
      .refresh_consumed      (refresh_consumed[p]),
      .refresh_sent          (refresh_sent[p]),
      .lookup_turn           (lookup_phase == p[0]),
      .lookup_valid          (lookup_valid[p]),
      .lookup_instrument     (lookup_instrument[p]),
      .lookup_return         (lookup_flight[p][1]),
      .lookup_skip           (lookup_data.skip),
      .lookup_position       (lookup_data.position),
      .lookup_pending        (lookup_data.pending),
      .start_room            (started_room[p]),
      .start_valid           (started_push[p]),
      .start_instrument      (started_push_instrument[p]),
      .move_released         (move_released[p]),
      .sweep_on              (sweep_on),
      .live_above            (live_above[p]),
      .pub_valid             (pub_valid[p]),
      .pub_ready             (pub_ready[p]),
      .pub_delta             (pub_delta[p]),
      .pub_used              (pub_used[p]),
      .trace_seq             (trace_pub_seq[p])
    );
  end

  // ==========================================================================
  // Trace
  // ==========================================================================

  assign trace_pub_valid = pub_valid & pub_ready;
  assign trace_pub_delta = pub_delta;

endmodule
