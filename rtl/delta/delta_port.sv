// ============================================================================
// delta_port.sv
// Live and refresh queues and service of one publish port
// ============================================================================

module delta_port
  import cda_pkg::*;
#(
  parameter int PUBLISH_LIMIT = 40
) (
  input  logic                  clk,
  input  logic                  rst,

  // Only the level fields and merge number of a beat are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  completion_t           live_write_beat,
  input  completion_t           refresh_write_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  live_write,
  input  logic                  live_write_joined,
  input  logic [8:0]            live_write_address,
  input  logic [13:0]           live_written,
  output logic [13:0]           live_consumed,
  output logic                  live_consume,

  input  logic                  refresh_write,
  input  logic [8:0]            refresh_write_address,
  input  logic                  refresh_write_first,
  input  logic                  refresh_write_last,
  input  logic                  refresh_write_clear,
  input  logic                  refresh_write_both,
  input  logic [13:0]           refresh_tail,
  output logic [13:0]           refresh_consumed,
  output logic                  refresh_sent,

  input  logic                  lookup_turn,
  output logic                  lookup_valid,
  output logic [INSTR_W-1:0]    lookup_instrument,
  input  logic                  lookup_return,
  input  logic                  lookup_skip,
  input  logic [13:0]           lookup_position,
  input  logic                  lookup_pending,

  input  logic                  start_room,
  output logic                  start_valid,
  output logic [INSTR_W-1:0]    start_instrument,
  output logic                  move_released,

  input  logic                  sweep_on,
  input  logic                  live_above,

  output logic                  pub_valid,
  input  logic                  pub_ready,
  output publish_delta_t        pub_delta,
  input  logic [7:0]            pub_used,
  output logic [SEQ_W-1:0]      trace_seq
);

  // ==========================================================================
  // Stored words
  // ==========================================================================

  typedef struct packed {
    logic                     side;
    logic [NUM_VENUES-1:0]    map;
    logic [INSTR_W-1:0]       instrument;
    logic [PRICE_W-1:0]       price;
    logic [30:0]              quantity;
  } level_t;                                        // 75 bits

  typedef struct packed {
    level_t                   level;
    logic [SEQ_W-1:0]         seq;
  } level_word_t;                                   // 91 bits

  // joined: the next live delta is the second delta of the same op
  typedef struct packed {
    logic                     joined;
    level_word_t              word;
  } live_word_t;                                    // 92 bits

  // first and last: the entry begins or ends a refresh. clear: a CLEAR of
  // the side goes out before the level. level: the entry holds a level.
  // both: a CLEAR of each side, the last deltas of an instrument that leaves
  // the port.
  typedef struct packed {
    logic                     first;
    logic                     last;
    logic                     clear;
    logic                     level;
    logic                     both;
    level_word_t              word;
  } refresh_word_t;                                 // 96 bits

  // A negative aggregate is published as 0
  function automatic level_word_t level_word(input logic side, input logic [NUM_VENUES-1:0] map,
                                             input logic [INSTR_W-1:0] instrument,
                                             input logic [PRICE_W-1:0] price,
                                             input logic signed [AGG_W-1:0] quantity,
                                             input logic [SEQ_W-1:0] seq);
    level_word_t word;
    word.level.side       = side;
    word.level.map        = map;
    word.level.instrument = instrument;
    word.level.price      = price;
    word.level.quantity   = quantity[AGG_W-1] ? '0 : quantity[30:0];
    word.seq              = seq;
    return word;
  endfunction

  function automatic publish_delta_t level_delta(input level_t level);
    publish_delta_t delta;
    delta.kind       = PUBLISH_LEVEL;
    delta.side       = level.side;
    delta.map        = level.map;
    delta.instrument = level.instrument;
    delta.price      = level.price;
    delta.quantity   = level.quantity;
    delta.reserved   = '0;
    return delta;
  endfunction

  function automatic publish_delta_t clear_delta(input logic side, input logic [INSTR_W-1:0] instrument);
    publish_delta_t delta;
    delta            = '0;
    delta.kind       = PUBLISH_CLEAR;
    delta.side       = side;
    delta.instrument = instrument;
    return delta;
  endfunction

  // ==========================================================================
  // Queue RAMs
  // ==========================================================================

  live_word_t           live_ram [512];
  refresh_word_t        refresh_ram [512];
  live_word_t           live_q;
  refresh_word_t        refresh_q;
  refresh_word_t        refresh_write_word;

  logic                 live_fetch;
  logic [13:0]          live_fetch_pointer;
  logic                 refresh_fetch;
  logic [13:0]          refresh_fetch_pointer;

  always_comb begin
    refresh_write_word       = '0;
    refresh_write_word.first = refresh_write_first;
    refresh_write_word.last  = refresh_write_last;
    refresh_write_word.clear = refresh_write_clear;
    refresh_write_word.level = refresh_write_beat.level_valid && !refresh_write_both;
    refresh_write_word.both  = refresh_write_both;
    refresh_write_word.word  = level_word(refresh_write_beat.side, refresh_write_beat.map,
                                          refresh_write_beat.instrument, refresh_write_beat.price,
                                          refresh_write_beat.quantity, refresh_write_beat.merge_seq);
  end

  always_ff @(posedge clk) begin
    if (live_write)
      live_ram[live_write_address] <= '{joined: live_write_joined,
                                        word:   level_word(live_write_beat.side, live_write_beat.map,
                                                           live_write_beat.instrument, live_write_beat.price,
                                                           live_write_beat.quantity, live_write_beat.merge_seq)};
  end

  always_ff @(posedge clk) begin
    if (live_fetch) live_q <= live_ram[live_fetch_pointer[8:0]];
  end

  always_ff @(posedge clk) begin
    if (refresh_write) refresh_ram[refresh_write_address] <= refresh_write_word;
  end

  always_ff @(posedge clk) begin
    if (refresh_fetch) refresh_q <= refresh_ram[refresh_fetch_pointer[8:0]];
  end

  // ==========================================================================
  // Live head slots
  // ==========================================================================

  // Up to four live deltas wait here, in queue order with the oldest in
  // slot 0, while the skip and pending state of their instrument is looked
  // up. A delta queued before its instrument's last refresh pair is dropped,
  // and one queued after it waits until that refresh has started. A lookup
  // names its slot by a tag, because the slots move down on every pop.
  localparam logic [1:0] CLASS_UNKNOWN = 2'd0;
  localparam logic [1:0] CLASS_SEND    = 2'd1;
  localparam logic [1:0] CLASS_OLD     = 2'd2;

  typedef struct packed {
    logic                     valid;
    logic                     asked;
    logic [1:0]               class_code;
    logic [2:0]               tag;
    logic [13:0]              position;
    live_word_t               word;
  } slot_t;

  slot_t                slot [4];
  slot_t                slot_updated [4];
  logic [2:0]           slot_count;
  logic [1:0]           fetch_stage;
  logic [13:0]          fetch_position [2];
  logic [2:0]           fetch_tag [2];
  logic [2:0]           next_tag;
  live_word_t           live_fetched;

  logic                 live_take;
  logic                 live_drop;
  logic                 live_pop;
  logic                 send_owed;
  logic                 drop_owed;
  logic [1:0]           lookup_epoch;
  logic                 epoch_bump;
  logic                 epoch_bumped;

  assign live_fetch = live_fetch_pointer != live_written
                      && slot_count + 3'(fetch_stage[0]) + 3'(fetch_stage[1]) < 3'd4;

  // The RAM output is registered before it is steered into a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      live_fetch_pointer <= '0;
      fetch_stage        <= '0;
      next_tag           <= '0;
    end else begin
      if (live_fetch) begin
        live_fetch_pointer <= live_fetch_pointer + 1'b1;
        next_tag           <= next_tag + 1'b1;
      end
      fetch_stage <= {fetch_stage[0], live_fetch};
    end
  end

  always_ff @(posedge clk) begin
    fetch_position[0] <= live_fetch_pointer;
    fetch_position[1] <= fetch_position[0];
    fetch_tag[0]      <= next_tag;
    fetch_tag[1]      <= fetch_tag[0];
    live_fetched      <= live_q;
  end

  // Lookup issue: the oldest slot not yet classified
  logic [1:0]           ask_slot;
  logic                 ask_found;

  always_comb begin
    ask_found = 1'b0;
    ask_slot  = '0;
    for (int k = 3; k >= 0; k--) begin
      if (slot[k].valid && slot[k].class_code == CLASS_UNKNOWN && !slot[k].asked) begin
        ask_found = 1'b1;
        ask_slot  = 2'(k);
      end
    end
  end

  assign lookup_valid      = lookup_turn && ask_found;
  assign lookup_instrument = slot[ask_slot].word.word.level.instrument;

  logic [2:0]           asked_tag [2];
  logic [1:0]           asked_epoch [2];

  always_ff @(posedge clk) begin
    asked_tag[0]   <= slot[ask_slot].tag;
    asked_epoch[0] <= lookup_epoch;
    asked_tag[1]   <= asked_tag[0];
    asked_epoch[1] <= asked_epoch[0];
  end

  slot_t                fetched_slot;

  assign fetched_slot = '{valid: 1'b1, asked: 1'b0, class_code: CLASS_UNKNOWN, tag: fetch_tag[1],
                          position: fetch_position[1], word: live_fetched};

  // Classification, then the shift and the insert
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [13:0] distance;
      slot_updated[k] = slot[k];
      distance        = lookup_position - slot[k].position;
      if (lookup_valid && ask_slot == 2'(k)) slot_updated[k].asked = 1'b1;
      if (lookup_return && slot[k].valid && slot[k].asked && slot[k].tag == asked_tag[1]) begin
        slot_updated[k].asked = 1'b0;
        if (asked_epoch[1] == lookup_epoch) begin
          if (lookup_skip && !distance[13] && distance != '0) slot_updated[k].class_code = CLASS_OLD;
          else if (!lookup_pending)                           slot_updated[k].class_code = CLASS_SEND;
        end
      end
      // A refresh that starts makes every classification of a send stale.
      // This is applied a cycle after the choice to keep the choice out of
      // the slot logic. No live delta can be chosen in that cycle, and a
      // result returned in the choice cycle was read after the refresh
      // committed, so it is cleared here too and asked again.
      if (epoch_bumped && slot[k].class_code == CLASS_SEND) slot_updated[k].class_code = CLASS_UNKNOWN;
    end
  end

  // The insert targets are decoded from registers for both outcomes of the
  // pop, so the pop only selects.
  logic [3:0]           insert_still;
  logic [3:0]           insert_shifted;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      insert_still[k]   = fetch_stage[1] && slot_count == 3'(k);
      insert_shifted[k] = fetch_stage[1] && slot_count == 3'(k + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      for (int k = 0; k < 4; k++) slot[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (live_pop)
          slot[k] <= insert_shifted[k] ? fetched_slot : (k < 3 ? slot_updated[k + 1] : '0);
        else
          slot[k] <= insert_still[k] ? fetched_slot : slot_updated[k];
      end
      slot_count <= slot_count + 3'(fetch_stage[1]) - 3'(live_pop);
    end
  end

  // The two deltas of an op are sent or dropped together, whatever the
  // second one's own lookup says, so a consumer never sees half an op. A
  // slot is only popped once no lookup of it is in flight.
  logic                 head_free;
  logic                 live_ready;

  assign head_free  = slot[0].valid && !slot[0].asked;
  assign live_ready = head_free && !drop_owed && (send_owed || slot[0].class_code == CLASS_SEND);
  assign live_drop  = head_free && !live_take && !send_owed
                      && (drop_owed || slot[0].class_code == CLASS_OLD);
  assign live_pop   = live_take || live_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_consumed <= '0;
      live_consume  <= 1'b0;
      send_owed     <= 1'b0;
      drop_owed     <= 1'b0;
    end else begin
      live_consume <= live_pop;
      if (live_pop)  live_consumed <= live_consumed + 1'b1;
      if (live_take) send_owed     <= slot[0].word.joined;
      if (live_drop) drop_owed     <= slot[0].word.joined;
    end
  end

  // ==========================================================================
  // Refresh head slots
  // ==========================================================================

  refresh_word_t        refresh_slot [3];
  logic [2:0]           refresh_valid;
  logic [1:0]           refresh_stage;
  refresh_word_t        refresh_fetched;
  logic                 refresh_pop;
  logic                 refresh_half;
  logic [1:0]           refresh_count;

  always_comb begin
    refresh_count = 2'(refresh_valid[0]) + 2'(refresh_valid[1]) + 2'(refresh_valid[2]);
  end

  assign refresh_fetch = refresh_fetch_pointer != refresh_tail
                         && 3'(refresh_count) + 3'(refresh_stage[0]) + 3'(refresh_stage[1]) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_fetch_pointer <= '0;
      refresh_stage         <= '0;
      refresh_valid         <= '0;
    end else begin
      if (refresh_fetch) refresh_fetch_pointer <= refresh_fetch_pointer + 1'b1;
      refresh_stage <= {refresh_stage[0], refresh_fetch};
      if (refresh_pop) refresh_valid <= {1'b0, refresh_valid[2:1]};
      if (refresh_stage[1]) refresh_valid[2'(refresh_count - 2'(refresh_pop))] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    refresh_fetched <= refresh_q;
    if (refresh_pop) begin
      refresh_slot[0] <= refresh_slot[1];
      refresh_slot[1] <= refresh_slot[2];
    end
    if (refresh_stage[1]) refresh_slot[2'(refresh_count - 2'(refresh_pop))] <= refresh_fetched;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_consumed <= '0;
    end else if (refresh_pop) begin
      refresh_consumed <= refresh_consumed + 1'b1;
    end
  end

  // ==========================================================================
  // Service
  // ==========================================================================

  refresh_word_t        refresh_entry;
  logic                 refresh_two;
  logic                 refresh_final;
  logic                 refresh_starts;
  logic                 refresh_can;

  logic                 out_valid;
  publish_delta_t       out_delta;
  logic [SEQ_W-1:0]     out_seq;
  logic                 accept;
  logic                 accepted;
  logic [7:0]           used_seen;
  logic [8:0]           used_bound;
  logic                 fifo_room;
  logic                 in_refresh;
  logic                 choose_refresh;
  logic                 choose_live;

  // used_seen lags the FIFO by the handshake of the cycle before, which is
  // added back. The room for the next cycle is registered, and a delta is
  // only chosen into an empty output register, so neither the handshake
  // nor the FIFO level reaches the choice.
  assign accept     = pub_valid && pub_ready;
  assign used_bound = 9'(used_seen) + 9'(accepted);
  assign pub_valid  = out_valid && fifo_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_seen <= '0;
      accepted  <= 1'b0;
      fifo_room <= 1'b0;
    end else begin
      used_seen <= pub_used;
      accepted  <= accept;
      fifo_room <= accept ? used_bound < 9'(PUBLISH_LIMIT - 1) : used_bound < 9'(PUBLISH_LIMIT);
    end
  end

  // The first delta of a refresh needs room for its start event
  assign refresh_entry  = refresh_slot[0];
  assign refresh_two    = refresh_entry.both || (refresh_entry.clear && refresh_entry.level);
  assign refresh_final  = !refresh_two || refresh_half;
  assign refresh_starts = refresh_entry.first && !refresh_half;
  assign refresh_can    = refresh_valid[0] && (!refresh_starts || start_room);

  always_comb begin
    choose_refresh = 1'b0;
    choose_live    = 1'b0;
    if (!out_valid) begin
      if (in_refresh)                                    choose_refresh = refresh_can;
      else if (send_owed)                                choose_live    = live_ready;
      else if ((sweep_on || !live_above) && refresh_can) choose_refresh = 1'b1;
      else if (live_ready)                               choose_live    = 1'b1;
      else                                               choose_refresh = refresh_can;
    end
  end

  assign epoch_bump = choose_refresh && refresh_starts;

  // A chosen entry leaves its slot in the next cycle, so the slot enables
  // come from a register. The output register holds the delta for at least
  // that cycle, so nothing is chosen meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_refresh   <= 1'b0;
      refresh_half <= 1'b0;
      lookup_epoch <= '0;
      epoch_bumped <= 1'b0;
      refresh_sent <= 1'b0;
      live_take    <= 1'b0;
      refresh_pop  <= 1'b0;
    end else begin
      refresh_sent <= choose_refresh;
      live_take    <= choose_live;
      refresh_pop  <= choose_refresh && refresh_final;
      epoch_bumped <= epoch_bump;
      if (epoch_bump) lookup_epoch <= lookup_epoch + 1'b1;
      if (choose_refresh) begin
        refresh_half <= !refresh_final;
        in_refresh   <= !(refresh_final && refresh_entry.last);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst)                             out_valid <= 1'b0;
    else if (choose_refresh || choose_live) out_valid <= 1'b1;
    else if (accept)                     out_valid <= 1'b0;
  end

  // The register is loaded in every cycle it is empty, so the choice only
  // selects the data and does not reach the enables
  always_ff @(posedge clk) begin
    if (!out_valid) begin
      if (choose_live) begin
        out_delta <= level_delta(slot[0].word.word.level);
        out_seq   <= slot[0].word.word.seq;
      end else begin
        out_seq <= refresh_entry.word.seq;
        if (refresh_entry.both)
          out_delta <= clear_delta(refresh_half, refresh_entry.word.level.instrument);
        else if (refresh_entry.clear && !refresh_half)
          out_delta <= clear_delta(refresh_entry.word.level.side, refresh_entry.word.level.instrument);
        else
          out_delta <= level_delta(refresh_entry.word.level);
      end
    end
  end

  // ==========================================================================
  // Start events
  // ==========================================================================

  // A refresh counts as started when its first delta is handed to the
  // publish FIFO, not when it enters the output register, where it can wait
  // behind a full FIFO. The CLEAR pair of a move counts only once the framer
  // has read past it, so the new port never sends the instrument first.
  logic                 start_armed;
  logic                 move_armed;
  logic                 move_tracking;
  logic                 move_owed;
  logic [7:0]           move_written;
  logic [INSTR_W-1:0]   move_instrument;
  logic                 move_push;

  assign move_push        = move_owed && !start_armed && start_room;
  assign start_valid      = (accept && start_armed) || move_push;
  assign start_instrument = start_armed ? out_delta.instrument : move_instrument;
  assign move_released    = move_push;

  // Both CLEARs have been read once used_bound is two or more below the
  // deltas handed over since the first of them. used_bound counts the same
  // handshakes as move_written and never reads low.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_armed   <= 1'b0;
      move_armed    <= 1'b0;
      move_tracking <= 1'b0;
      move_owed     <= 1'b0;
      move_written  <= '0;
    end else begin
      if (epoch_bump) begin
        start_armed <= !refresh_entry.both;
        move_armed  <= refresh_entry.both;
      end else if (accept) begin
        start_armed <= 1'b0;
        move_armed  <= 1'b0;
      end

      if (accept && move_armed) begin
        move_tracking <= 1'b1;
        move_written  <= 8'd1;
      end else if (accept && move_written != '1) begin
        move_written  <= move_written + 1'b1;
      end

      if (move_tracking && used_bound + 9'd2 <= 9'(move_written)) begin
        move_tracking <= 1'b0;
        move_owed     <= 1'b1;
      end else if (move_push) begin
        move_owed     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && move_armed) move_instrument <= out_delta.instrument;
  end

`ifndef CDA_SYNTH
  // The unit starts a move on a port only after the port's previous move
  // has been released
  always_ff @(posedge clk) begin
    if (!rst && epoch_bump && refresh_entry.both && (move_tracking || move_owed))
      $error("delta_port: move CLEAR pair started while the previous move is tracked");
  end
`endif

  assign pub_delta = out_delta;
  assign trace_seq = out_seq;

endmodule
