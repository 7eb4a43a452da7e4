// ============================================================================
// venue_control.sv
// Venue states, fences, purge sweep and CLEAR sweep
// ============================================================================

module venue_control
  import cda_pkg::*;
(
  input  logic                          clk_eng,
  input  logic                          rst_eng,

  // Markers from the merge, in FIFO order
  input  logic                          marker_valid,
  input  logic [VENUE_W-1:0]            marker_venue,
  input  feed_kind_e                    marker_kind,

  // Venue state
  output logic [NUM_VENUES-1:0]         venue_accept,
  output logic [NUM_VENUES-1:0]         venue_wait,
  output logic [3*NUM_VENUES-1:0]       venue_state,
  input  logic [NUM_VENUES-1:0]         port_fault,
  input  logic [NUM_VENUES-1:0]         venue_enable,
  input  logic [NUM_VENUES-1:0]         host_fault,

  // Internal ops to the merge
  output logic                          int_op_valid,
  input  logic                          int_op_ready,
  output engine_op_t                    int_op,
  output logic                          int_op_lock,
  output logic                          int_op_unlock,

  // Purge reads to the SRAM controller
  output logic                          sreq_valid,
  input  logic                          sreq_ready,
  output sram_request_t                 sreq,

  // SRAM return stream
  input  logic                          sret_valid,
  output logic                          sret_ready,
  input  sram_return_t                  sret,

  // Purge word buffers
  output logic [2*NUM_SLOTS*QTY_W-1:0]  purge_words_bid,
  output logic [2*NUM_SLOTS*QTY_W-1:0]  purge_words_ask,
  input  logic                          purge_consumed_bid,
  input  logic                          purge_consumed_buffer_bid,
  input  logic                          purge_consumed_ask,
  input  logic                          purge_consumed_buffer_ask,

  // Sweep order and the delta unit
  input  logic [NUM_INSTRUMENTS-1:0]    port_table,
  input  logic [1:0]                    refresh_room,
  input  logic                          refresh_counted,
  output logic                          sweep_active,
  output logic                          sweep_start,
  output logic                          clear_active,

  // SRAM controller, clk_eng views
  input  logic                          sram_in_reset,
  input  logic                          sram_idle,

  // CORRECT dropped by an engine that cannot tell its level
  input  logic [1:0]                    correct_unsure,

  // Status and counters
  input  logic [NUM_VENUES-1:0]         clear_fault_status,
  input  logic [NUM_VENUES-1:0]         clear_ignored_status,
  output logic [NUM_VENUES-1:0]         fault_status,
  output logic [NUM_VENUES-1:0]         ignored_status,
  output logic [31:0]                   purge_sweeps,
  output logic [31:0]                   snapshot_ignored_count
);

  localparam logic [VENUE_W-1:0] CLEAR_VENUE = '1;

  // After the merge takes the pair that makes a refresh, the port's
  // refresh_room is ignored for this many cycles, because the delta unit
  // counts the refresh only once the pair has passed the merge. A PURGE_LAST
  // refresh takes all 22 entries that refresh_room promises. A CLEAR refresh
  // takes two, so the eight CLEAR pairs that fit in 64 cycles still fit in 22.
  localparam int                SETTLE_W     = 7;
  localparam logic [SETTLE_W-1:0] PURGE_SETTLE = SETTLE_W'(64);
  localparam logic [SETTLE_W-1:0] CLEAR_SETTLE = SETTLE_W'(8);

  // refresh_room promises room for eight PURGE_LAST refreshes. The pairs
  // taken that the delta unit has not yet counted use that promise, so a
  // refresh pair goes only while fewer than seven are uncounted, however
  // long they wait in the merge and the engines.
  localparam int                UNCOUNTED_W     = 4;
  localparam logic [UNCOUNTED_W-1:0] UNCOUNTED_LIMIT = UNCOUNTED_W'(7);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  venue_state_e state [NUM_VENUES];

  logic [NUM_VENUES-1:0] fence_needed;
  logic [NUM_VENUES-1:0] fence_wait;
  logic [GEN_W-1:0]      fence_tag [NUM_VENUES];
  logic [GEN_W-1:0]      fence_tag_next [NUM_VENUES];
  logic [NUM_VENUES-1:0] fence_done_bid;
  logic [NUM_VENUES-1:0] fence_done_ask;

  typedef enum logic [1:0] {
    CLEAR_WAIT_IDLE,
    CLEAR_OPS,
    CLEAR_FENCE,
    CLEAR_FENCE_WAIT
  } clear_phase_e;

  logic                  clearing;
  clear_phase_e          clear_phase;
  logic [INSTR_W-1:0]    clear_index;
  logic [GEN_W-1:0]      clear_tag;
  logic [1:0]            clear_done;
  logic                  clear_go;

  typedef enum logic [1:0] {
    PAIR_FREE,
    PAIR_READING,
    PAIR_FULL,
    PAIR_ISSUED
  } pair_state_e;

  pair_state_e           pair_state      [2];
  logic [VENUE_W-1:0]    pair_venue      [2];
  logic [INSTR_W-1:0]    pair_instrument [2];
  logic                  pair_port       [2];
  logic                  pair_first      [2];
  logic                  pair_last       [2];
  logic                  pair_stale      [2];
  logic [1:0]            pair_seen       [2];
  logic [1:0]            pair_consumed   [2];
  logic                  alloc_pointer;
  logic                  alloc_buffer;
  logic                  issue_pointer;

  logic [QTY_W-1:0]      words [2][2][NUM_SLOTS];

  logic                       sweep_running;
  logic [NUM_INSTRUMENTS-1:0] sweep_table;
  logic [INSTR_W-1:0]         cursor [2];
  logic                       turn;
  logic                       have_instrument;
  logic                       instrument_started;
  logic [INSTR_W-1:0]         instrument;
  logic                       instrument_port;
  logic [NUM_VENUES-1:0]      todo;
  logic [NUM_VENUES-1:0]      active  [2];
  logic [NUM_VENUES-1:0]      wrapped [2];
  logic [INSTR_W-1:0]         start   [2][NUM_VENUES];
  logic [NUM_VENUES-1:0]      done    [2];
  logic [NUM_VENUES-1:0]      visit_members;
  logic [1:0]                 port_waiting;

  logic                  read_pending;
  logic                  read_side;
  logic                  read_pair;

  logic                  correct_valid;
  engine_op_t            correct_op;

  logic                  out_valid;
  engine_op_t            out_op;
  logic                  out_lock;
  logic [SETTLE_W-1:0]   out_settle;
  logic                  out_port;
  logic                  second_valid;
  engine_op_t            second_op;
  logic                  second_lock;
  logic [SETTLE_W-1:0]   second_settle;
  logic                  second_port;
  logic [SETTLE_W-1:0]   settle [2];
  logic [1:0]            room_ok;

  logic                  group_open;
  logic                  group_next;
  logic [1:0]            group_start_ok;
  logic                  start_buffer;
  logic                  issue_buffer;

  logic [15:0]           table_word;
  logic [3:0]            table_index;
  logic                  table_bit;
  logic [INSTR_W-1:0]    table_lookup;
  logic [1:0]            table_wait;
  logic                  table_ready;
  logic [INSTR_W-1:0]    lookup_index;

  logic                  sweep_idle;
  logic                  pairs_free;
  logic                  select_step;
  logic [VENUE_W-1:0]    read_venue;
  logic                  read_start;
  logic [NUM_VENUES-1:0] arriving;
  logic [NUM_VENUES-1:0] venue_queued;
  logic [NUM_VENUES-1:0] leave_seen;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  // The enables and fault pulses come from the register crossing and the
  // room flags from the delta unit, each across the die. The enables are
  // sampled in reset too, so the reset state is taken from this copy.
  logic [NUM_VENUES-1:0] enable_seen;
  logic [NUM_VENUES-1:0] host_fault_seen;
  logic [1:0]            room_seen;

  always_ff @(posedge clk_eng) begin
    enable_seen <= venue_enable;
    room_seen   <= refresh_room;
    if (rst_eng) host_fault_seen <= '0;
    else         host_fault_seen <= host_fault;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic                  sram_reset_seen;
  logic                  sram_reset_rise;

  logic                  marker_seen;
  logic [VENUE_W-1:0]    marker_seen_venue;
  feed_kind_e            marker_seen_kind;
  logic [NUM_VENUES-1:0] port_fault_seen;
  logic                  take_return;
  logic                  return_valid;
  // The generation is only needed by a CORRECT, which is held from the live return
  /* verilator lint_off UNUSEDSIGNAL */
  sram_return_t          returned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  uncorrectable;
  logic                  start_clear;

  logic [NUM_VENUES-1:0] marker_begin;
  logic [NUM_VENUES-1:0] marker_end;
  logic [NUM_VENUES-1:0] marker_fault;
  logic [NUM_VENUES-1:0] mismatch;
  logic [NUM_VENUES-1:0] fault;
  logic [NUM_VENUES-1:0] fence_complete;

  logic                  out_taken;
  logic                  word_return;
  venue_state_e          state_next [NUM_VENUES];
  logic [NUM_VENUES-1:0] enter_drain;
  logic [NUM_VENUES-1:0] enter_purge;
  logic [NUM_VENUES-1:0] snapshot_ignored;

  logic                  fence_issue;
  logic [VENUE_W-1:0]    fence_venue;
  logic                  fence_pending;
  logic                  clear_issue;
  logic                  clear_fence_issue;
  logic                  correct_issue;
  logic                  purge_issue;

  engine_op_t            first_op;
  engine_op_t            pair_op;
  logic                  first_valid;
  logic                  first_pair;
  logic                  first_lock;
  logic                  purge_pick;
  logic                  pair_lock;
  logic [SETTLE_W-1:0]   pair_settle;
  logic                  pair_settle_port;
  logic                  issue;

  assign sram_reset_rise = sram_in_reset && !sram_reset_seen;

  // Only a CORRECT can wait, and only on the internal op channel
  assign sret_ready  = !(sret.kind == SRET_CORRECT && !clearing && correct_valid);
  assign take_return = sret_valid && sret_ready;

  // A CORRECT is held as it is taken. Everything else acts on the return a
  // cycle later, from a register, because the return FIFO sits in the SRAM
  // controller.
  always_ff @(posedge clk_eng) begin
    if (rst_eng) return_valid <= 1'b0;
    else         return_valid <= take_return;
    returned <= sret;
  end

  // An unsure CORRECT leaves a level whose aggregate may be wrong, so it
  // clears the book as an uncorrectable word does. The SRAM words are sound
  // and are not rewritten, because after the CLEAR every venue's first
  // update of a slot writes its word without a read.
  logic unsure_seen;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) unsure_seen <= 1'b0;
    else         unsure_seen <= correct_unsure != '0;
  end

  assign uncorrectable = return_valid && returned.kind == SRET_UNCORRECTABLE;
  assign start_clear   = uncorrectable || sram_reset_rise || unsure_seen;

  // Markers and port faults come from across the die
  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      marker_seen     <= 1'b0;
      port_fault_seen <= '0;
    end else begin
      marker_seen     <= marker_valid;
      port_fault_seen <= port_fault;
    end
    marker_seen_venue <= marker_venue;
    marker_seen_kind  <= marker_kind;
  end

  always_comb begin
    for (int v = 0; v < NUM_VENUES; v++) begin
      marker_begin[v] = marker_seen && marker_seen_venue == VENUE_W'(v)
                        && marker_seen_kind == FEED_SNAP_BEGIN;
      marker_end[v]   = marker_seen && marker_seen_venue == VENUE_W'(v)
                        && marker_seen_kind == FEED_SNAP_END;
      marker_fault[v] = marker_seen && marker_seen_venue == VENUE_W'(v)
                        && (marker_seen_kind == FEED_GAP || marker_seen_kind == FEED_LIMIT);
      mismatch[v]     = return_valid && returned.kind == SRET_CORRECT && returned.venue == VENUE_W'(v);

      // A snapshot that begins while the venue is applied would be added on
      // top of its levels, so it faults the venue.
      fault[v] = marker_fault[v] || port_fault_seen[v] || host_fault_seen[v] || mismatch[v]
                 || (marker_begin[v] && (state[v] == VENUE_LIVE || state[v] == VENUE_SNAPSHOT));

      fence_complete[v] = return_valid && returned.kind == SRET_FENCE_DONE && returned.venue == VENUE_W'(v)
                          && state[v] == VENUE_DRAIN && fence_wait[v]
                          && returned.instrument == INSTR_W'(fence_tag[v])
                          && ((returned.side ? fence_done_bid[v] : fence_done_ask[v]));
    end
  end

  // ==========================================================================
  // Venue states
  // ==========================================================================

  always_comb begin
    for (int v = 0; v < NUM_VENUES; v++) begin
      state_next[v]       = state[v];
      enter_drain[v]      = 1'b0;
      enter_purge[v]      = 1'b0;
      snapshot_ignored[v] = 1'b0;

      if (start_clear) begin
        if (state[v] != VENUE_OUT)
          state_next[v] = enable_seen[v] ? VENUE_WAIT_SNAPSHOT : VENUE_OUT;
      end else begin
        case (state[v])
          VENUE_OUT:
            if (enable_seen[v]) state_next[v] = VENUE_WAIT_SNAPSHOT;

          VENUE_WAIT_SNAPSHOT:
            if (!enable_seen[v]) begin
              state_next[v] = VENUE_OUT;
            end else if (marker_begin[v]) begin
              if (port_fault_seen[v] || clearing) snapshot_ignored[v] = 1'b1;
              else                                state_next[v]       = VENUE_SNAPSHOT;
            end

          VENUE_SNAPSHOT, VENUE_LIVE:
            if (fault[v] || !enable_seen[v]) begin
              state_next[v]  = VENUE_DRAIN;
              enter_drain[v] = 1'b1;
            end else if (state[v] == VENUE_SNAPSHOT && marker_end[v]) begin
              state_next[v] = VENUE_LIVE;
            end

          VENUE_DRAIN: begin
            if (fence_complete[v]) begin
              state_next[v]  = VENUE_PURGE;
              enter_purge[v] = 1'b1;
            end
            snapshot_ignored[v] = marker_begin[v];
          end

          VENUE_PURGE: begin
            if (leave_seen[v]) state_next[v] = enable_seen[v] ? VENUE_WAIT_SNAPSHOT : VENUE_OUT;
            snapshot_ignored[v] = marker_begin[v];
          end

          default: state_next[v] = VENUE_OUT;
        endcase
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int v = 0; v < NUM_VENUES; v++) begin
        state[v]          <= enable_seen[v] ? VENUE_WAIT_SNAPSHOT : VENUE_OUT;
        fence_tag[v]      <= '0;
        fence_tag_next[v] <= GEN_W'(1);
      end
      venue_accept           <= '0;
      venue_wait             <= enable_seen;
      fence_needed           <= '0;
      fence_wait             <= '0;
      fence_done_bid         <= '0;
      fence_done_ask         <= '0;
      fault_status           <= '0;
      ignored_status         <= '0;
      snapshot_ignored_count <= '0;
    end else begin
      fault_status   <= (fault_status & ~clear_fault_status) | fault;
      ignored_status <= (ignored_status & ~clear_ignored_status) | snapshot_ignored;
      if (snapshot_ignored != '0) snapshot_ignored_count <= snapshot_ignored_count + 1'b1;

      for (int v = 0; v < NUM_VENUES; v++) begin
        state[v]        <= state_next[v];
        venue_accept[v] <= state_next[v] == VENUE_SNAPSHOT || state_next[v] == VENUE_LIVE;
        venue_wait[v]   <= state_next[v] == VENUE_WAIT_SNAPSHOT;

        // Fence completions, one side at a time
        if (return_valid && returned.kind == SRET_FENCE_DONE && returned.venue == VENUE_W'(v)
            && fence_wait[v] && returned.instrument == INSTR_W'(fence_tag[v])) begin
          if (returned.side) fence_done_ask[v] <= 1'b1;
          else               fence_done_bid[v] <= 1'b1;
        end

        if (start_clear) begin
          fence_needed[v]   <= 1'b0;
          fence_wait[v]     <= 1'b0;
          fence_done_bid[v] <= 1'b0;
          fence_done_ask[v] <= 1'b0;
        end else begin
          if (enter_drain[v]) fence_needed[v] <= 1'b1;
          if (enter_purge[v]) begin
            fence_wait[v]     <= 1'b0;
            fence_done_bid[v] <= 1'b0;
            fence_done_ask[v] <= 1'b0;
          end

          // FENCE pair handed to the output
          if (fence_issue && fence_venue == VENUE_W'(v)) begin
            fence_needed[v]   <= 1'b0;
            fence_wait[v]     <= 1'b1;
            fence_tag[v]      <= fence_tag_next[v];
            fence_tag_next[v] <= fence_tag_next[v] + 1'b1;
            fence_done_bid[v] <= 1'b0;
            fence_done_ask[v] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VENUES; v++) venue_state[3*v +: 3] = state[v];
  end

  // ==========================================================================
  // Refresh pacing
  // ==========================================================================

  logic [UNCOUNTED_W-1:0] uncounted;
  logic                   counted_seen;

  always_comb begin
    for (int p = 0; p < 2; p++)
      room_ok[p] = room_seen[p] && settle[p] == '0 && uncounted < UNCOUNTED_LIMIT;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      uncounted    <= '0;
      counted_seen <= 1'b0;
    end else begin
      counted_seen <= refresh_counted;
      case ({out_taken && out_settle != '0, counted_seen && uncounted != '0})
        2'b10:   uncounted <= uncounted + 1'b1;
        2'b01:   uncounted <= uncounted - 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      settle[0] <= '0;
      settle[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (out_taken && out_settle != '0 && out_port == p[0]) settle[p] <= out_settle;
        else if (settle[p] != '0)                              settle[p] <= settle[p] - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Internal op selection
  // ==========================================================================

  always_comb begin
    fence_pending = 1'b0;
    fence_venue   = '0;
    for (int v = NUM_VENUES - 1; v >= 0; v--)
      if (fence_needed[v] && state[v] == VENUE_DRAIN) begin
        fence_pending = 1'b1;
        fence_venue   = VENUE_W'(v);
      end
  end

  // A PURGE group starts with the instrument's first pair once its port has
  // room, and only when its second pair is in too, so a group of two never
  // holds the merge while words are read.
  always_comb begin
    for (int b = 0; b < 2; b++)
      group_start_ok[b] = pair_state[b] == PAIR_FULL && pair_first[b] && room_ok[pair_port[b]]
                          && (pair_last[b] || (pair_state[1-b] == PAIR_FULL && !pair_first[1-b]));
    start_buffer = group_start_ok[issue_pointer] ? issue_pointer : !issue_pointer;
  end

  // Priority CLEAR, CORRECT, FENCE, PURGE, the same order as the merge. A
  // FENCE carries its tag in the instrument field, which the engines and the
  // SRAM controller pass through for every request kind. An open PURGE group
  // keeps the merge locked and takes its next pair before anything else. A
  // held CORRECT may go between two of its pairs while the later words are
  // still on their way, because they can sit behind a second CORRECT in the
  // return stream.
  always_comb begin
    first_valid      = 1'b0;
    first_pair       = 1'b1;
    first_op         = '0;
    first_lock       = 1'b1;
    purge_pick       = 1'b0;
    pair_lock        = 1'b0;
    pair_settle      = '0;
    pair_settle_port = table_bit;
    issue_buffer     = start_buffer;

    if (clearing && clear_phase == CLEAR_OPS) begin
      first_valid         = clear_go;
      first_op.kind       = OP_CLEAR;
      first_op.instrument = clear_index;
      pair_settle         = CLEAR_SETTLE;
    end else if (group_open && pair_state[group_next] == PAIR_FULL) begin
      first_valid  = 1'b1;
      purge_pick   = 1'b1;
      issue_buffer = group_next;
    end else if (correct_valid) begin
      first_valid = 1'b1;
      first_pair  = 1'b0;
      first_op    = correct_op;
      first_lock  = group_open;
    end else if (group_open) begin
      first_valid = 1'b0;
    end else if (clearing && clear_phase == CLEAR_FENCE) begin
      first_valid         = 1'b1;
      first_op.kind       = OP_FENCE;
      first_op.venue      = CLEAR_VENUE;
      first_op.instrument = INSTR_W'(clear_tag);
    end else if (!clearing && fence_pending) begin
      first_valid         = 1'b1;
      first_op.kind       = OP_FENCE;
      first_op.venue      = fence_venue;
      first_op.instrument = INSTR_W'(fence_tag_next[fence_venue]);
    end else if (!clearing && group_start_ok != '0) begin
      first_valid = 1'b1;
      purge_pick  = 1'b1;
    end

    if (purge_pick) begin
      first_op.kind         = OP_PURGE;
      first_op.venue        = pair_venue[issue_buffer];
      first_op.instrument   = pair_instrument[issue_buffer];
      first_op.purge_buffer = issue_buffer;
      first_op.origin       = pair_last[issue_buffer] ? PURGE_LAST : PURGE_EARLY;
      pair_lock             = !pair_last[issue_buffer];
      pair_settle           = pair_last[issue_buffer] ? PURGE_SETTLE : '0;
      pair_settle_port      = pair_port[issue_buffer];
    end

    pair_op      = first_op;
    pair_op.side = 1'b1;
  end

  // An op is issued only into room that is free whatever the merge does this
  // cycle, so int_op_ready steers the output registers and nothing else. A
  // pair needs both registers, a CORRECT the second one.
  assign issue = first_valid && !second_valid && !start_clear && (!first_pair || !out_valid);

  always_comb begin
    clear_issue       = issue && first_pair && first_op.kind == OP_CLEAR;
    correct_issue     = issue && !first_pair;
    clear_fence_issue = issue && first_pair && first_op.kind == OP_FENCE && clearing;
    fence_issue       = issue && first_pair && first_op.kind == OP_FENCE && !clearing;
    purge_issue       = issue && purge_pick;
  end

  assign out_taken = out_valid && int_op_ready;

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      out_valid     <= 1'b0;
      out_op        <= '0;
      out_lock      <= 1'b0;
      out_settle    <= '0;
      out_port      <= 1'b0;
      second_valid  <= 1'b0;
      second_op     <= '0;
      second_lock   <= 1'b0;
      second_settle <= '0;
      second_port   <= 1'b0;
      group_open    <= 1'b0;
      group_next    <= 1'b0;
    end else begin
      if (out_taken) begin
        out_valid     <= second_valid;
        out_op        <= second_op;
        out_lock      <= second_lock;
        out_settle    <= second_settle;
        out_port      <= second_port;
        second_valid  <= 1'b0;
        second_settle <= '0;
      end

      if (issue) begin
        if (first_pair) begin
          out_valid     <= 1'b1;
          out_op        <= first_op;
          out_lock      <= 1'b1;
          out_settle    <= '0;
          second_valid  <= 1'b1;
          second_op     <= pair_op;
          second_lock   <= pair_lock;
          second_settle <= pair_settle;
          second_port   <= pair_settle_port;
        end else if (!out_valid || out_taken) begin
          out_valid     <= 1'b1;
          out_op        <= first_op;
          out_lock      <= first_lock;
          out_settle    <= '0;
        end else begin
          second_valid  <= 1'b1;
          second_op     <= first_op;
          second_lock   <= first_lock;
          second_settle <= '0;
        end
      end

      // PURGE group
      if (purge_issue) begin
        group_open <= !pair_last[issue_buffer];
        group_next <= !issue_buffer;
      end
      if (start_clear) group_open <= 1'b0;
    end
  end

  assign int_op_valid = out_valid;
  assign int_op       = out_op;
  assign int_op_lock  = out_lock;

  // Merge release after an abort
  // The merge is held from a locked op until it takes an unlocked one, so an
  // abort can leave it held by a cut-short PURGE group. The ops still in the
  // output registers go out as they are, and the merge is then told to
  // release in the first cycle with none offered. A CLEAR pair is issued only
  // from an empty output, so every CLEAR pair finds the merge free and waits
  // for room like any other pair.
  always_ff @(posedge clk_eng) begin
    if (rst_eng)          int_op_unlock <= 1'b0;
    else if (start_clear) int_op_unlock <= 1'b1;
    else if (!out_valid)  int_op_unlock <= 1'b0;
  end

  // ==========================================================================
  // CORRECT holding register
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      correct_valid <= 1'b0;
      correct_op    <= '0;
    end else begin
      if (correct_issue || start_clear) correct_valid <= 1'b0;
      if (take_return && sret.kind == SRET_CORRECT && !clearing && !start_clear) begin
        correct_valid         <= 1'b1;
        correct_op            <= '0;
        correct_op.kind       <= OP_CORRECT;
        correct_op.venue      <= sret.venue;
        correct_op.side       <= sret.side;
        correct_op.instrument <= sret.instrument;
        correct_op.slot       <= sret.slot;
        correct_op.generation <= sret.generation;
        correct_op.epoch      <= sret.epoch;
        correct_op.stamp      <= sret.stamp;
        correct_op.amount     <= AGG_W'(sret.amount);
      end
    end
  end

  // ==========================================================================
  // CLEAR sweep
  // ==========================================================================

  // Each CLEAR pair makes a refresh on its instrument's port, so it waits
  // for that port's room like a PURGE group
  assign clear_go = table_ready && room_ok[table_bit];

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      clearing    <= 1'b1;
      clear_phase <= CLEAR_WAIT_IDLE;
      clear_index <= '0;
      clear_tag   <= '0;
      clear_done  <= '0;
    end else if (start_clear) begin
      clearing    <= 1'b1;
      clear_phase <= CLEAR_OPS;
      clear_index <= '0;
      clear_tag   <= clear_tag + 1'b1;
      clear_done  <= '0;
    end else if (clearing) begin
      case (clear_phase)
        CLEAR_WAIT_IDLE:
          if (sram_idle && !sram_in_reset) clear_phase <= CLEAR_OPS;
        CLEAR_OPS:
          if (clear_issue) begin
            clear_index <= clear_index + 1'b1;
            if (&clear_index) clear_phase <= CLEAR_FENCE;
          end
        CLEAR_FENCE:
          if (clear_fence_issue) clear_phase <= CLEAR_FENCE_WAIT;
        default: begin
          if (return_valid && returned.kind == SRET_FENCE_DONE && returned.venue == CLEAR_VENUE
              && returned.instrument == INSTR_W'(clear_tag)) begin
            if (returned.side) clear_done[1] <= 1'b1;
            else               clear_done[0] <= 1'b1;
            if (clear_done[!returned.side]) clearing <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) sram_reset_seen <= 1'b1;
    else         sram_reset_seen <= sram_in_reset;
  end

  // ==========================================================================
  // Purge sweep
  // ==========================================================================

  // Each port has its own cursor over the copied table, so a port that waits
  // for room leaves the other going. A venue is visited on a port from the
  // cursor position at which it joined, round to the same position again.
  always_comb begin
    pairs_free = pair_state[0] == PAIR_FREE && pair_state[1] == PAIR_FREE;
    sweep_idle = active[0] == '0 && active[1] == '0 && todo == '0 && !have_instrument
                 && !read_pending && pairs_free;

    read_venue = '0;
    for (int v = NUM_VENUES - 1; v >= 0; v--)
      if (todo[v]) read_venue = VENUE_W'(v);

    alloc_buffer = pair_state[alloc_pointer] == PAIR_FREE ? alloc_pointer : !alloc_pointer;
    read_start   = sweep_running && !clearing && todo != '0 && !read_pending
                   && pair_state[alloc_buffer] == PAIR_FREE;
    select_step  = sweep_running && !clearing && !have_instrument && table_ready && arriving == '0;

    // A port with a pair not yet issued gets no further instrument
    for (int p = 0; p < 2; p++) begin
      port_waiting[p] = 1'b0;
      for (int b = 0; b < 2; b++)
        if ((pair_state[b] == PAIR_READING || pair_state[b] == PAIR_FULL) && pair_port[b] == p[0])
          port_waiting[p] = 1'b1;
    end

    for (int v = 0; v < NUM_VENUES; v++) begin
      for (int p = 0; p < 2; p++)
        done[p][v] = active[p][v] && wrapped[p][v] && cursor[p] >= start[p][v];
      visit_members[v] = active[turn][v] && !done[turn][v];
    end
  end

  // A venue joins the sweep a cycle after it enters PURGE, which keeps the
  // fence return compare off the sweep registers. The sweep must not stop in
  // the cycle between.
  always_ff @(posedge clk_eng) begin
    if (rst_eng || start_clear) arriving <= '0;
    else                        arriving <= enter_purge;
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng || start_clear) begin
      sweep_running      <= 1'b0;
      cursor[0]          <= '0;
      cursor[1]          <= '0;
      turn               <= 1'b0;
      have_instrument    <= 1'b0;
      instrument_started <= 1'b0;
      instrument         <= '0;
      instrument_port    <= 1'b0;
      todo               <= '0;
      active[0]          <= '0;
      active[1]          <= '0;
      wrapped[0]         <= '0;
      wrapped[1]         <= '0;
      sweep_start        <= 1'b0;
      if (rst_eng) purge_sweeps <= '0;
    end else begin
      sweep_start <= 1'b0;

      // Venues that finished a round on a port
      for (int p = 0; p < 2; p++) begin
        active[p]  <= active[p] & ~done[p];
        wrapped[p] <= wrapped[p] & ~done[p];
      end

      // Start or join
      if (arriving != '0) begin
        sweep_start <= 1'b1;
        if (!sweep_running) begin
          sweep_running   <= 1'b1;
          cursor[0]       <= '0;
          cursor[1]       <= '0;
          turn            <= 1'b0;
          purge_sweeps    <= purge_sweeps + 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          active[p]  <= (active[p] & ~done[p]) | arriving;
          wrapped[p] <= wrapped[p] & ~done[p] & ~arriving;
          for (int v = 0; v < NUM_VENUES; v++)
            if (arriving[v]) start[p][v] <= sweep_running ? cursor[p] : '0;
        end
      end

      // Next step on the port whose turn it is: skip an instrument of the
      // other port, hand the turn over while this port has nothing to do or
      // must wait, or visit the instrument
      if (select_step) begin
        if (active[turn] == '0) begin
          turn <= !turn;
        end else if (table_bit != turn) begin
          cursor[turn] <= cursor[turn] + 1'b1;
          if (&cursor[turn]) wrapped[turn] <= (wrapped[turn] | active[turn]) & ~done[turn];
        end else if (!room_seen[turn] || port_waiting[turn]) begin
          turn <= !turn;
        end else begin
          have_instrument    <= visit_members != '0;
          instrument_started <= 1'b0;
          instrument         <= cursor[turn];
          instrument_port    <= turn;
          todo               <= visit_members;
          cursor[turn]       <= cursor[turn] + 1'b1;
          if (&cursor[turn]) wrapped[turn] <= (wrapped[turn] | active[turn]) & ~done[turn];
          turn               <= !turn;
        end
      end

      // One venue's reads at a time; the instrument is done when all are out
      if (read_start) begin
        todo[read_venue]   <= 1'b0;
        instrument_started <= 1'b1;
      end
      if (have_instrument && todo == '0 && !select_step)
        have_instrument <= 1'b0;

      if (sweep_running && sweep_idle && arriving == '0 && fence_complete == '0)
        sweep_running <= 1'b0;
    end
  end

  // A venue leaves PURGE once it has been round both ports and none of its
  // ops is still short of the merge
  always_comb begin
    venue_queued = '0;
    for (int v = 0; v < NUM_VENUES; v++) begin
      for (int b = 0; b < 2; b++)
        if ((pair_state[b] == PAIR_READING || pair_state[b] == PAIR_FULL) && pair_venue[b] == VENUE_W'(v))
          venue_queued[v] = 1'b1;
      if (out_valid && out_op.kind == OP_PURGE && out_op.venue == VENUE_W'(v))
        venue_queued[v] = 1'b1;
      if (second_valid && second_op.kind == OP_PURGE && second_op.venue == VENUE_W'(v))
        venue_queued[v] = 1'b1;
    end
  end

  always_ff @(posedge clk_eng) begin
    for (int v = 0; v < NUM_VENUES; v++)
      leave_seen[v] <= !rst_eng && !start_clear && state[v] == VENUE_PURGE && !arriving[v]
                       && !active[0][v] && !active[1][v] && !todo[v] && !venue_queued[v];
  end

  // The table bit under a cursor, or under the CLEAR sweep's instrument, is
  // looked up in three registered steps, the index, a word of 16 and then
  // the bit, so a step waits three cycles after every move of the index.
  // The index is registered first because the 512-bit copy spreads across
  // the die. During the CLEAR sweep the copy follows the live table.
  assign lookup_index = clearing ? clear_index : cursor[turn];

  always_ff @(posedge clk_eng) begin
    if (clearing || (arriving != '0 && !sweep_running)) sweep_table <= port_table;

    table_lookup <= lookup_index;
    table_word   <= sweep_table[table_lookup / 16 * 16 +: 16];
    table_index  <= table_lookup[3:0];
    table_bit    <= table_word[table_index];

    if (rst_eng || start_clear || select_step || clear_issue || (arriving != '0 && !sweep_running))
      table_wait <= 2'd3;
    else if (table_wait != 0)
      table_wait <= table_wait - 1'b1;
  end

  assign table_ready = table_wait == 0;

  assign sweep_active = sweep_running;
  assign clear_active = clearing;

  // ==========================================================================
  // Purge reads
  // ==========================================================================

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      read_pending <= 1'b0;
      read_side    <= 1'b0;
      read_pair    <= 1'b0;
    end else if (sram_reset_rise) begin
      read_pending <= 1'b0;
    end else begin
      if (read_start) begin
        read_pending <= 1'b1;
        read_side    <= 1'b0;
        read_pair    <= alloc_buffer;
      end else if (read_pending && sreq_ready) begin
        read_side <= 1'b1;
        if (read_side) read_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    sreq              = '0;
    sreq.kind         = SREQ_PURGE;
    sreq.venue        = pair_venue[read_pair];
    sreq.instrument   = pair_instrument[read_pair];
    sreq.side         = read_side;
    sreq.purge_buffer = read_pair;
  end

  assign sreq_valid = read_pending;

  // ==========================================================================
  // Word buffers
  // ==========================================================================

  // An uncorrectable purge word still counts toward the last flag of its read
  assign word_return = return_valid
                       && (returned.kind == SRET_PURGE_WORD
                           || (returned.kind == SRET_UNCORRECTABLE && returned.last));

  always_ff @(posedge clk_eng) begin
    if (word_return && returned.kind == SRET_PURGE_WORD)
      words[returned.side][returned.purge_buffer][returned.slot] <= returned.amount[QTY_W-1:0];
  end

  always_ff @(posedge clk_eng) begin
    if (rst_eng) begin
      for (int b = 0; b < 2; b++) begin
        pair_state[b]      <= PAIR_FREE;
        pair_venue[b]      <= '0;
        pair_instrument[b] <= '0;
        pair_port[b]       <= 1'b0;
        pair_first[b]      <= 1'b0;
        pair_last[b]       <= 1'b0;
        pair_stale[b]      <= 1'b0;
        pair_seen[b]       <= '0;
        pair_consumed[b]   <= '0;
      end
      alloc_pointer <= 1'b0;
      issue_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin

        // Allocate
        if (read_start && alloc_buffer == b[0]) begin
          pair_state[b]      <= PAIR_READING;
          pair_venue[b]      <= read_venue;
          pair_instrument[b] <= instrument;
          pair_port[b]       <= instrument_port;
          pair_first[b]      <= !instrument_started;
          pair_last[b]       <= (todo & ~(NUM_VENUES'(1) << read_venue)) == '0;
          pair_stale[b]      <= 1'b0;
          pair_seen[b]       <= '0;
          pair_consumed[b]   <= '0;
        end

        // Last words of both sides
        if (word_return && returned.last && returned.purge_buffer == b[0] && pair_state[b] == PAIR_READING) begin
          pair_seen[b][returned.side] <= 1'b1;
          if (pair_seen[b][!returned.side])
            pair_state[b] <= pair_stale[b] || start_clear ? PAIR_FREE : PAIR_FULL;
        end

        // Handed to the merge
        if (purge_issue && issue_buffer == b[0])
          pair_state[b] <= PAIR_ISSUED;

        // Consumed by both engines
        if (pair_state[b] == PAIR_ISSUED) begin
          if (purge_consumed_bid && purge_consumed_buffer_bid == b[0]) pair_consumed[b][0] <= 1'b1;
          if (purge_consumed_ask && purge_consumed_buffer_ask == b[0]) pair_consumed[b][1] <= 1'b1;
          if ((pair_consumed[b][0] || (purge_consumed_bid && purge_consumed_buffer_bid == b[0]))
              && (pair_consumed[b][1] || (purge_consumed_ask && purge_consumed_buffer_ask == b[0])))
            pair_state[b] <= PAIR_FREE;
        end

        // Abort: words still on their way are dropped when they arrive, and
        // after an SRAM reset they never arrive.
        if (start_clear) begin
          if (pair_state[b] == PAIR_FULL) pair_state[b] <= PAIR_FREE;
          if (pair_state[b] == PAIR_READING) begin
            pair_stale[b] <= 1'b1;
            if (sram_reset_rise) pair_state[b] <= PAIR_FREE;
          end
        end
      end

      if (read_start)  alloc_pointer <= !alloc_buffer;
      if (purge_issue) issue_pointer <= !issue_buffer;
      if (start_clear) begin
        alloc_pointer <= 1'b0;
        issue_pointer <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < NUM_SLOTS; s++) begin
        purge_words_bid[(b*NUM_SLOTS + s)*QTY_W +: QTY_W] = words[0][b][s];
        purge_words_ask[(b*NUM_SLOTS + s)*QTY_W +: QTY_W] = words[1][b][s];
      end
  end

endmodule
