// ============================================================================
// merge_adjust.sv
// Fair input merge, cost adjust and sequence numbers
// ============================================================================

module merge_adjust
  import cda_pkg::*;
(
  input  logic                      clk_eng,
  input  logic                      rst_eng,

  // Port FIFOs
  input  logic [NUM_VENUES-1:0]     rec_valid,
  output logic [NUM_VENUES-1:0]     rec_ready,
  input  feed_record_t              rec [NUM_VENUES],
  input  logic [NUM_VENUES-1:0]     rec_in_reset = '0,

  // Venue state
  input  logic [NUM_VENUES-1:0]     venue_accept,
  input  logic [NUM_VENUES-1:0]     venue_wait,
  input  logic [NUM_VENUES-1:0]     venue_out,

  output logic                      marker_valid,
  output logic [VENUE_W-1:0]        marker_venue,
  output feed_kind_e                marker_kind,

  // Internal sources
  input  logic                      int_op_valid,
  output logic                      int_op_ready,
  input  engine_op_t                int_op,
  input  logic                      int_op_lock,
  input  logic                      int_op_unlock,

  input  logic                      refresh_valid,
  output logic                      refresh_ready,
  input  logic [INSTR_W-1:0]        refresh_instrument,

  input  logic                      host_read_valid,
  output logic                      host_read_ready,
  input  logic [INSTR_W-1:0]        host_read_instrument,
  input  logic                      host_read_side,

  // Cost table access
  input  logic                      cost_req,
  input  logic                      cost_write,
  input  logic [VENUE_W-1:0]        cost_venue,
  input  logic [INSTR_W-1:0]        cost_instrument,
  input  logic                      cost_side,
  input  logic [COST_W-1:0]         cost_wdata,
  output logic                      cost_ack,
  output logic [COST_W-1:0]         cost_rdata,
  output reg_status_e               cost_status,

  // Engines
  output logic [1:0]                op_valid,
  input  logic [1:0]                op_ready,
  output engine_op_t                op,

  // Trace and counters
  output logic                      trace_op_valid,
  output engine_op_t                trace_op,
  output logic [31:0]               trace_record_seq,
  output logic [SEQ_W-1:0]          merge_seq_next,
  output logic [31:0]               merge_ops,
  output logic [31:0]               adjust_range
);

  localparam int QUEUE_DEPTH   = 16;
  localparam int QUEUE_INDEX_W = 4;

  typedef enum logic [1:0] {
    LOCK_NONE,
    LOCK_INTERNAL,
    LOCK_REFRESH
  } lock_e;

  // ==========================================================================
  // Engine credit
  // ==========================================================================

  // An op holds a credit of its side from its take, the cycle after its
  // choice, until its engine takes it or the range check drops it. Credits
  // are counted two cycles after the choice and returned a cycle late, so a
  // side has room only when three more fit: two choices not yet counted and
  // the one being made. Ports are backed up only when a side holds 16 ops, so a busy
  // engine rarely stops records for the other side.
  logic [QUEUE_INDEX_W:0] credit [2];
  logic [1:0]             credit_enter;
  logic [1:0]             credit_take;
  logic [1:0]             credit_pop;
  logic [1:0]             credit_drop;
  logic [1:0]             side_room;
  logic [1:0]             queue_pop;
  logic                   range_drop;
  logic                   stage1_valid;
  engine_op_t             stage1_op;
  logic                   stage2_valid;
  engine_op_t             stage2_op;
  logic                   stage3_valid;
  engine_op_t             stage3_op;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      credit_take <= '0;
      credit_pop  <= '0;
      credit_drop <= '0;
      side_room   <= '0;
      for (int s = 0; s < 2; s++) credit[s] <= '0;
    end else begin
      credit_take <= credit_enter;
      credit_pop  <= queue_pop;
      credit_drop <= {range_drop && stage3_op.side, range_drop && !stage3_op.side};
      for (int s = 0; s < 2; s++) begin
        credit[s]    <= credit[s] + (QUEUE_INDEX_W+1)'(credit_take[s])
                        - (QUEUE_INDEX_W+1)'(credit_pop[s]) - (QUEUE_INDEX_W+1)'(credit_drop[s]);
        side_room[s] <= credit[s] + (QUEUE_INDEX_W+1)'(credit_take[s])
                        <= (QUEUE_INDEX_W+1)'(QUEUE_DEPTH - 3);
      end
    end
  end

  // ==========================================================================
  // Port head buffers
  // ==========================================================================

  // The FIFO output registers sit at the die edges, so the choice works on a
  // local copy of each head. A buffer is refilled in the cycle its record is
  // taken, which keeps the rate of one record every other cycle per port.
  logic [NUM_VENUES-1:0] buffer_valid;
  feed_record_t          buffer_record [NUM_VENUES];
  logic [NUM_VENUES-1:0] buffer_level;
  logic [NUM_VENUES-1:0] buffer_marker;
  logic [NUM_VENUES-1:0] buffer_side;
  logic [NUM_VENUES-1:0] buffer_load;
  logic [NUM_VENUES-1:0] buffer_full_next;
  logic [NUM_VENUES-1:0] commit_grant;
  logic [NUM_VENUES-1:0] refill_ready;
  logic [NUM_VENUES-1:0] refill_hold;
  logic [2:0]            holdoff [NUM_VENUES];

  // The record after a marker is left in its FIFO until the holdoff has run
  // down, which costs the port nothing because it could not be chosen earlier.
  // This gate is the only logic between a flop and rec_ready.
  always_comb begin
    for (int n = 0; n < NUM_VENUES; n++) refill_hold[n] = holdoff[n] > 3'd1;
  end

  assign rec_ready        = refill_ready & ~refill_hold;
  assign buffer_load      = rec_valid & rec_ready & ~rec_in_reset;
  assign buffer_full_next = buffer_load | (buffer_valid & ~commit_grant);

  // Records are passed whole to these, which Icarus needs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_level(input feed_record_t record);
    is_level = record.kind == FEED_LEVEL;
  endfunction

  function automatic logic is_marker(input feed_record_t record);
    is_marker = record.kind == FEED_SNAP_BEGIN || record.kind == FEED_SNAP_END
                || record.kind == FEED_GAP || record.kind == FEED_LIMIT;
  endfunction

  function automatic logic side_of(input feed_record_t record);
    side_of = record.side;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A read-side reset of a port empties its buffer as well as its FIFO,
  // because the buffer holds a record that the FIFO has already given up.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) buffer_valid <= '0;
    else         buffer_valid <= buffer_full_next & ~rec_in_reset;

    // Kind decoded on the way in
    for (int n = 0; n < NUM_VENUES; n++) begin
      if (buffer_load[n]) begin
        buffer_record[n] <= rec[n];
        buffer_level[n]  <= is_level(rec[n]);
        buffer_marker[n] <= is_marker(rec[n]);
        buffer_side[n]   <= side_of(rec[n]);
      end
    end
  end

  // ==========================================================================
  // Port choice
  // ==========================================================================

  // Every source is chosen a cycle before it is taken, so the ready outputs
  // come from flops. A source is never chosen in the cycle it is
  // taken, because its next head is not visible yet.
  logic [NUM_VENUES-1:0] port_held;
  logic                  cost_read_pending;
  logic [VENUE_W-1:0]    cost_venue_held;
  logic [INSTR_W-1:0]    head_instrument [NUM_VENUES];

  // Heads are copied whole before a field is taken, which Icarus needs
  always_comb begin
    for (int n = 0; n < NUM_VENUES; n++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      feed_record_t head;
      /* verilator lint_on UNUSEDSIGNAL */
      head               = buffer_record[n];
      head_instrument[n] = head.instrument;
    end
  end

  // Ports are grouped by what their head record needs: a bid level, an ask
  // level, or neither (markers and dropped records). Each group has its own
  // round-robin mask and the groups take turns, so a port that waits for
  // room on a busy side keeps its place against the other ports of that
  // side. Room is checked per group, which keeps it out of the port terms.
  localparam int CLASSES = 3;

  logic [NUM_VENUES-1:0] class_request [CLASSES];
  logic [NUM_VENUES-1:0] class_after [CLASSES];
  logic [NUM_VENUES-1:0] class_grant [CLASSES];
  logic [CLASSES-1:0]    class_found;
  logic [CLASSES-1:0]    class_turn;
  logic [CLASSES-1:0]    class_pick;
  logic                  port_found;
  logic [NUM_VENUES-1:0] port_grant;

  function automatic logic [NUM_VENUES-1:0] lowest(input logic [NUM_VENUES-1:0] request);
    lowest = '0;
    for (int i = NUM_VENUES - 1; i >= 0; i--)
      if (request[i]) lowest = NUM_VENUES'(1) << i;
  endfunction

  function automatic logic [NUM_VENUES-1:0] above(input logic [NUM_VENUES-1:0] grant);
    above = '0;
    for (int i = 1; i < NUM_VENUES; i++) above[i] = above[i-1] | grant[i-1];
  endfunction

  always_comb begin
    for (int n = 0; n < NUM_VENUES; n++) begin
      logic ready;
      logic applied;
      ready   = buffer_valid[n] && !port_held[n];
      applied = buffer_level[n] && venue_accept[n];
      class_request[0][n] = ready && applied && !buffer_side[n];
      class_request[1][n] = ready && applied && buffer_side[n];
      class_request[2][n] = ready && !applied;
    end

    class_found[0] = class_request[0] != '0 && side_room[0];
    class_found[1] = class_request[1] != '0 && side_room[1];
    class_found[2] = class_request[2] != '0;
    port_found     = class_found != '0;
  end

  // Ports after the last grant of a group are searched first
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [NUM_VENUES-1:0] upper;
      upper          = class_request[c] & class_after[c];
      class_grant[c] = lowest(upper != '0 ? upper : class_request[c]);
    end

    for (int c = 0; c < CLASSES; c++) begin
      logic [1:0] previous;
      logic [1:0] first;
      previous      = 2'((c + CLASSES - 1) % CLASSES);
      first         = 2'((c + CLASSES - 2) % CLASSES);
      class_pick[c] = class_found[c]
                      && (class_turn[c]
                          || (class_turn[previous] && !class_found[previous])
                          || (class_turn[first] && !class_found[first] && !class_found[previous]));
    end

    port_grant = '0;
    for (int c = 0; c < CLASSES; c++)
      if (class_pick[c]) port_grant = port_grant | class_grant[c];
  end

  // ==========================================================================
  // Internal sources
  // ==========================================================================

  // While ports have records, an internal source goes only after PORT_SHARE
  // port grants. A READ costs the delta unit about 16 cycles, so a plain
  // priority let the 1,024 READs after a reset hold the ports off long enough
  // to overflow their FIFOs.
  localparam int PORT_SHARE = 4;

  lock_e      lock;
  logic       refresh_ask;
  logic       refresh_taken;
  logic       internal_ok;
  logic       refresh_ok;
  logic       host_ok;
  logic       any_internal_ok;
  logic [2:0] port_streak;
  logic       internal_turn;
  logic       internal_go;
  logic       refresh_go;
  logic       host_go;
  logic       port_allowed;
  logic       port_choose;

  assign internal_ok     = int_op_valid && !int_op_ready && side_room[int_op.side];
  assign refresh_ok      = refresh_valid && !refresh_taken && side_room[refresh_ask];
  assign host_ok         = host_read_valid && !host_read_ready && side_room[host_read_side];
  assign any_internal_ok = internal_ok || refresh_ok || host_ok;
  assign internal_turn   = !port_found || port_streak == 3'(PORT_SHARE);

  always_comb begin
    internal_go = 1'b0;
    refresh_go  = 1'b0;
    host_go     = 1'b0;
    if (!rst_eng) begin
      unique case (lock)
        LOCK_INTERNAL: internal_go = internal_ok;
        LOCK_REFRESH:  refresh_go  = refresh_ok;
        default: begin
          if (internal_turn) begin
            if      (internal_ok) internal_go = 1'b1;
            else if (refresh_ok)  refresh_go  = 1'b1;
            else if (host_ok)     host_go     = 1'b1;
          end
        end
      endcase
    end
  end

  // port_grant is empty when no port is found, so the grant registers are
  // gated by port_allowed alone
  assign port_allowed = lock == LOCK_NONE && !(any_internal_ok && port_streak == 3'(PORT_SHARE));
  assign port_choose  = port_found && port_allowed;

  // ==========================================================================
  // Grant registers
  // ==========================================================================

  logic                  commit_needs_room;
  logic                  commit_refresh;
  logic                  commit_refresh_side;
  logic [NUM_VENUES-1:0] cost_borrow;
  logic [2:0]            holdoff_less [NUM_VENUES];

  assign refresh_taken = refresh_ready;

  always_comb begin
    for (int n = 0; n < NUM_VENUES; n++) begin
      cost_borrow[n]  = cost_req && !cost_write && cost_venue == VENUE_W'(n);
      holdoff_less[n] = holdoff[n] == 0 ? 3'd0 : holdoff[n] - 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      lock                <= LOCK_NONE;
      refresh_ask         <= 1'b0;
      port_streak         <= '0;
      for (int c = 0; c < CLASSES; c++) class_after[c] <= '0;
      class_turn          <= CLASSES'(1);
      commit_grant        <= '0;
      commit_needs_room   <= 1'b0;
      commit_refresh      <= 1'b0;
      commit_refresh_side <= 1'b0;
      refill_ready        <= '0;
      int_op_ready        <= 1'b0;
      refresh_ready       <= 1'b0;
      host_read_ready     <= 1'b0;
      port_held           <= '0;
      for (int n = 0; n < NUM_VENUES; n++) holdoff[n] <= '0;
    end else begin
      // Venue control releases a lock left by an aborted PURGE group only
      // in a cycle when it offers no op, so no pair it still holds is split.
      if (internal_go) begin
        if (int_op_lock) lock <= LOCK_INTERNAL;
        else             lock <= LOCK_NONE;
      end else if (int_op_unlock && !int_op_valid && lock == LOCK_INTERNAL) begin
        lock <= LOCK_NONE;
      end

      if (refresh_go) begin
        refresh_ask <= !refresh_ask;
        if (refresh_ask) lock <= LOCK_NONE;
        else             lock <= LOCK_REFRESH;
      end

      // Port share
      if (internal_go || refresh_go || host_go)              port_streak <= '0;
      else if (port_choose && port_streak != 3'(PORT_SHARE)) port_streak <= port_streak + 1'b1;

      // Choice, taken in the next cycle
      commit_grant        <= port_allowed ? port_grant : '0;
      commit_needs_room   <= class_pick[0] || class_pick[1];
      commit_refresh      <= refresh_go;
      commit_refresh_side <= refresh_ask;
      refill_ready        <= (port_allowed ? port_grant & ~buffer_marker : '0) | ~buffer_full_next;
      int_op_ready        <= internal_go;
      refresh_ready       <= refresh_go && refresh_ask;
      host_read_ready     <= host_go;

      if (port_choose) begin
        for (int c = 0; c < CLASSES; c++)
          if (class_pick[c]) class_after[c] <= above(class_grant[c]);
        class_turn <= {class_pick[CLASSES-2:0], class_pick[CLASSES-1]};
      end

      // After a marker the port sits out three more choices, which is the
      // time venue control takes to register the marker and change the state.
      // The holdoff starts at the take, a cycle after the choice, so it is
      // loaded with one less.
      for (int n = 0; n < NUM_VENUES; n++) begin
        if (commit_grant[n] && buffer_marker[n]) holdoff[n] <= 3'd2;
        else                                     holdoff[n] <= holdoff_less[n];

        // A host cost read borrows the port's cost RAM in the cycle after
        port_held[n] <= (port_allowed && port_grant[n]) || (commit_grant[n] && buffer_marker[n])
                        || holdoff[n] > 3'd1 || cost_borrow[n];
      end
    end
  end

  // ==========================================================================
  // Take
  // ==========================================================================

  // A port whose read side was reset after the choice gives nothing, so its
  // record is dropped here with its marker and op, and takes no credit.
  logic [VENUE_W-1:0] commit_port;
  logic               commit_taken;
  logic               commit_marker;
  logic               commit_side;
  feed_record_t       picked;

  always_comb begin
    commit_port = '0;
    for (int n = 0; n < NUM_VENUES; n++)
      if (commit_grant[n]) commit_port = commit_port | VENUE_W'(n);
  end

  assign commit_taken  = (commit_grant & buffer_valid & ~rec_in_reset) != '0;
  assign commit_marker = (commit_grant & buffer_marker) != '0;
  assign commit_side   = (commit_grant & buffer_side) != '0;
  assign picked        = buffer_record[commit_port];

  always_comb begin
    for (int s = 0; s < 2; s++)
      credit_enter[s] = (commit_taken && commit_needs_room && commit_side == s[0])
                        || (int_op_ready && int_op.side == s[0])
                        || (commit_refresh && commit_refresh_side == s[0])
                        || (host_read_ready && host_read_side == s[0]);
  end

  // ==========================================================================
  // Markers
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      marker_valid <= 1'b0;
      marker_venue <= '0;
      marker_kind  <= FEED_LEVEL;
    end else begin
      marker_valid <= commit_taken && commit_marker;
      marker_venue <= commit_port;
      marker_kind  <= picked.kind;
    end
  end

  // ==========================================================================
  // Cost tables
  // ==========================================================================

  logic [2*COST_W-1:0] cost_word [NUM_VENUES];
  logic                cost_write_go;
  logic                cost_write_allowed;
  logic                cost_read_slot;
  logic                cost_read_wait;
  logic                cost_read_return;
  logic [INSTR_W-1:0]  cost_instrument_held;
  logic                cost_side_held;

  assign cost_write_allowed = venue_wait[cost_venue] || venue_out[cost_venue];
  assign cost_write_go      = cost_req && cost_write && cost_write_allowed
                              && cost_venue < VENUE_W'(NUM_VENUES);

  for (genvar v = 0; v < NUM_VENUES; v++) begin : table_ram
    logic [INSTR_W-1:0] read_address;

    assign read_address = (cost_read_slot && cost_venue_held == VENUE_W'(v))
                          ? cost_instrument_held : head_instrument[v];

    merge_cost_ram ram (
      .clk           (clk_eng),
      .read_address  (read_address),
      .read_data     (cost_word[v]),
      .write_bid     (cost_write_go && cost_venue == VENUE_W'(v) && !cost_side),
      .write_ask     (cost_write_go && cost_venue == VENUE_W'(v) && cost_side),
      .write_address (cost_instrument),
      .write_data    (cost_wdata)
    );
  end

  // A host read borrows the read port of its venue for one cycle, and that
  // port is not chosen in the cycle before.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      cost_read_pending <= 1'b0;
      cost_read_slot    <= 1'b0;
      cost_read_wait    <= 1'b0;
      cost_read_return  <= 1'b0;
      cost_ack          <= 1'b0;
      cost_status       <= STATUS_OK;
      cost_rdata        <= '0;
    end else begin
      cost_ack <= 1'b0;

      if (cost_req) begin
        cost_venue_held      <= cost_venue;
        cost_instrument_held <= cost_instrument;
        cost_side_held       <= cost_side;
        if (cost_venue >= VENUE_W'(NUM_VENUES)) begin
          cost_ack    <= 1'b1;
          cost_status <= STATUS_ADDRESS;
          cost_rdata  <= '0;
        end else if (cost_write) begin
          cost_ack    <= 1'b1;
          cost_rdata  <= '0;
          if (cost_write_allowed) cost_status <= STATUS_OK;
          else                    cost_status <= STATUS_STATE;
        end else begin
          cost_read_pending <= 1'b1;
        end
      end

      cost_read_slot   <= cost_read_pending;
      cost_read_wait   <= cost_read_slot;
      cost_read_return <= cost_read_wait;
      if (cost_read_pending) cost_read_pending <= 1'b0;

      if (cost_read_return) begin
        cost_ack    <= 1'b1;
        cost_status <= STATUS_OK;
        cost_rdata  <= cost_side_held ? cost_word[cost_venue_held][2*COST_W-1:COST_W]
                                      : cost_word[cost_venue_held][COST_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Stage 1, op build and cost read
  // ==========================================================================

  logic                stage1_adjust;
  logic [VENUE_W-1:0]  stage1_venue;
  logic signed [31:0]  stage1_raw_price;
  logic [31:0]         stage1_record_seq;
  engine_op_t          source_op;

  always_comb begin
    source_op = '0;
    if (int_op_ready) begin
      source_op = int_op;
    end else if (commit_refresh) begin
      source_op.kind       = OP_READ;
      source_op.side       = commit_refresh_side;
      source_op.instrument = refresh_instrument;
      source_op.origin     = READ_REFRESH;
    end else if (host_read_ready) begin
      source_op.kind       = OP_READ;
      source_op.side       = host_read_side;
      source_op.instrument = host_read_instrument;
      source_op.origin     = READ_HOST;
    end else begin
      source_op.kind       = OP_UPDATE;
      source_op.venue      = commit_port;
      source_op.side       = picked.side;
      source_op.instrument = picked.instrument;
      source_op.old_qty    = picked.old_qty;
      source_op.new_qty    = picked.new_qty;
    end
  end

  // A record goes on when its venue accepted it at the choice
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= int_op_ready || commit_refresh || host_read_ready
                      || (commit_taken && commit_needs_room);
    end
    stage1_op         <= source_op;
    stage1_adjust     <= commit_taken;
    stage1_venue      <= commit_port;
    stage1_raw_price  <= picked.raw_price;
    stage1_record_seq <= picked.record_seq;
  end

  // ==========================================================================
  // Cost read wait
  // ==========================================================================

  logic                wait_valid;
  engine_op_t          wait_op;
  logic                wait_adjust;
  logic [VENUE_W-1:0]  wait_venue;
  logic signed [31:0]  wait_raw_price;
  logic [31:0]         wait_record_seq;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) wait_valid <= 1'b0;
    else         wait_valid <= stage1_valid;
    wait_op         <= stage1_op;
    wait_adjust     <= stage1_adjust;
    wait_venue      <= stage1_venue;
    wait_raw_price  <= stage1_raw_price;
    wait_record_seq <= stage1_record_seq;
  end

  // ==========================================================================
  // Stage 2, cost select
  // ==========================================================================

  logic                     stage2_adjust;
  logic signed [31:0]       stage2_raw_price;
  logic [31:0]              stage2_record_seq;
  logic signed [COST_W-1:0] stage2_cost;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) stage2_valid <= 1'b0;
    else         stage2_valid <= wait_valid;
    stage2_op         <= wait_op;
    stage2_adjust     <= wait_adjust;
    stage2_raw_price  <= wait_raw_price;
    stage2_record_seq <= wait_adjust ? wait_record_seq : '0;
    stage2_cost       <= wait_op.side ? cost_word[wait_venue][2*COST_W-1:COST_W]
                                      : cost_word[wait_venue][COST_W-1:0];
  end

  // ==========================================================================
  // Stage 3, adjusted price and range check
  // ==========================================================================

  logic signed [33:0] adjusted;
  logic               in_range;
  logic [31:0]        stage3_record_seq;

  always_comb begin
    if (stage2_op.side) adjusted = 34'(stage2_raw_price) + 34'(stage2_cost);
    else                adjusted = 34'(stage2_raw_price) - 34'(stage2_cost);
    in_range = adjusted >= 0 && adjusted <= 34'((1 << PRICE_W) - 1);
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      stage3_valid <= 1'b0;
      range_drop   <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && (!stage2_adjust || in_range);
      range_drop   <= stage2_valid && stage2_adjust && !in_range;
    end
    stage3_op <= stage2_op;
    if (stage2_adjust) stage3_op.price <= adjusted[PRICE_W-1:0];
    stage3_record_seq <= stage2_record_seq;
  end

  // ==========================================================================
  // Sequence numbers and side queues
  // ==========================================================================

  engine_op_t               numbered;
  logic [QUEUE_INDEX_W-1:0] queue_write [2];
  logic [QUEUE_INDEX_W-1:0] queue_read [2];
  logic [QUEUE_INDEX_W:0]   queue_count [2];

  always_comb begin
    numbered           = stage3_op;
    numbered.merge_seq = merge_seq_next;
  end

  engine_op_t queue_head [2];

  for (genvar s = 0; s < 2; s++) begin : side_queue
    engine_op_t memory [QUEUE_DEPTH];

    always_ff @(posedge clk_eng) begin
      if (stage3_valid && stage3_op.side == s[0]) memory[queue_write[s]] <= numbered;
    end

    assign queue_head[s] = memory[queue_read[s] + QUEUE_INDEX_W'(queue_pop[s])];
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      merge_seq_next   <= '0;
      merge_ops        <= '0;
      adjust_range     <= '0;
      trace_op_valid   <= 1'b0;
      trace_op         <= '0;
      trace_record_seq <= '0;
      for (int s = 0; s < 2; s++) begin
        queue_write[s] <= '0;
        queue_read[s]  <= '0;
        queue_count[s] <= '0;
      end
    end else begin
      trace_op_valid <= stage3_valid;
      if (stage3_valid) begin
        merge_seq_next   <= merge_seq_next + 1'b1;
        merge_ops        <= merge_ops + 1'b1;
        trace_op         <= numbered;
        trace_record_seq <= stage3_record_seq;
      end
      if (range_drop) adjust_range <= adjust_range + 1'b1;

      for (int s = 0; s < 2; s++) begin
        logic push;
        push = stage3_valid && stage3_op.side == s[0];
        if (push)         queue_write[s] <= queue_write[s] + 1'b1;
        if (queue_pop[s]) queue_read[s]  <= queue_read[s] + 1'b1;
        queue_count[s] <= queue_count[s] + (QUEUE_INDEX_W+1)'(push) - (QUEUE_INDEX_W+1)'(queue_pop[s]);
      end
    end
  end

  // ==========================================================================
  // Engine output
  // ==========================================================================

  // One op bus serves both engines. The op register holds a copy of a queue
  // head, and the queue is popped only when the engine takes the op, so an
  // op whose engine stops taking is withdrawn and the other side offered
  // instead. Holding it would deadlock: the stalled engine waits for the
  // delta unit, which can wait for an op of the other side behind it. A side
  // is offered only after its engine showed op_ready in the previous cycle,
  // so an engine's op_ready must not wait for op_valid.
  logic [1:0] ready_seen;
  logic [1:0] offer_ok;
  logic       last_side;
  logic       next_side;
  logic       offer;

  always_comb begin
    queue_pop = op_valid & op_ready;

    for (int s = 0; s < 2; s++)
      offer_ok[s] = queue_count[s] != (QUEUE_INDEX_W+1)'(queue_pop[s]) && ready_seen[s];

    next_side = offer_ok[1] && (!offer_ok[0] || !last_side);
    offer     = !rst_eng && offer_ok[next_side];
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      op_valid   <= '0;
      op         <= '0;
      ready_seen <= '0;
      last_side  <= 1'b1;
    end else begin
      ready_seen <= op_ready;
      op_valid   <= '0;
      if (offer) begin
        op_valid[next_side] <= 1'b1;
        op                  <= queue_head[next_side];
        last_side           <= next_side;
      end
    end
  end

endmodule
