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

  // first: first entry of a refresh. clear: a CLEAR of the side goes out
  // before the level. level: the entry holds a level. both: a CLEAR of each
  // side, the last deltas of an instrument that leaves the port.
  typedef struct packed {
    logic                     first;
    logic                     clear;
    logic                     level;
    logic                     both;
    level_word_t              word;
  } refresh_word_t;                                 // 95 bits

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

  // Up to four live deltas wait here, in queue order, while the skip and
  // pending state of their instrument is looked up. A delta queued before its
  // instrument's last refresh pair is dropped, and one queued after it waits
  // until that refresh has started.
  localparam logic [1:0] CLASS_UNKNOWN = 2'd0;
  localparam logic [1:0] CLASS_SEND    = 2'd1;
  localparam logic [1:0] CLASS_OLD     = 2'd2;

  live_word_t           slot_word [4];
  logic [13:0]          slot_position [4];
  logic [1:0]           slot_class [4];
  logic [3:0]           slot_asked;
  logic [1:0]           slot_head;
  logic [2:0]           slot_count;
  logic [1:0]           fetch_stage;
  logic [1:0]           fetch_flight;
  logic [13:0]          fetch_position [2];

  logic                 live_take;
  logic                 live_drop;
  logic                 live_pop;
  logic                 send_owed;
  logic                 drop_owed;
  logic                 head_free;
  logic [1:0]           lookup_epoch;
  logic                 epoch_bump;

  // The two deltas of an op are sent or dropped together, whatever the
  // second one's own lookup says, so a consumer never sees half an op. A
  // slot is only popped once no lookup of it is in flight.
  assign head_free  = slot_count != '0 && !slot_asked[slot_head];
  assign live_pop   = live_take || live_drop;
  assign live_drop  = head_free && !send_owed && (drop_owed || slot_class[slot_head] == CLASS_OLD);
  assign live_fetch = live_fetch_pointer != live_written
                      && 3'(slot_count) + 3'(fetch_flight) < 3'd4;

  // Fetch
  always_ff @(posedge clk) begin
    if (rst) begin
      live_fetch_pointer <= '0;
      fetch_stage        <= '0;
    end else begin
      if (live_fetch) live_fetch_pointer <= live_fetch_pointer + 1'b1;
      fetch_stage <= {fetch_stage[0], live_fetch};
    end
  end

  always_comb fetch_flight = 2'(fetch_stage[0]) + 2'(fetch_stage[1]);

  // The RAM output is registered before it is steered into a slot
  live_word_t           live_fetched;

  always_ff @(posedge clk) begin
    fetch_position[0] <= live_fetch_pointer;
    fetch_position[1] <= fetch_position[0];
    live_fetched      <= live_q;
  end

  // Lookup issue: the oldest slot not yet classified
  logic [1:0]           ask_slot;
  logic                 ask_found;

  always_comb begin
    ask_found = 1'b0;
    ask_slot  = slot_head;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] index;
      index = slot_head + 2'(k);
      if (3'(k) < slot_count && slot_class[index] == CLASS_UNKNOWN && !slot_asked[index]) begin
        ask_found = 1'b1;
        ask_slot  = index;
      end
    end
  end

  assign lookup_valid      = lookup_turn && ask_found;
  assign lookup_instrument = slot_word[ask_slot].word.level.instrument;

  logic [1:0]           ask_tag_slot [2];
  logic [1:0]           ask_tag_epoch [2];

  always_ff @(posedge clk) begin
    ask_tag_slot[0]  <= ask_slot;
    ask_tag_epoch[0] <= lookup_epoch;
    ask_tag_slot[1]  <= ask_tag_slot[0];
    ask_tag_epoch[1] <= ask_tag_epoch[0];
  end

  // Classification
  logic [13:0]          skip_distance;
  logic                 returned_old;
  logic [1:0]           answer_slot;

  assign answer_slot   = ask_tag_slot[1];
  assign skip_distance = lookup_position - slot_position[answer_slot];
  assign returned_old  = lookup_skip && !skip_distance[13] && skip_distance != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head  <= '0;
      slot_count <= '0;
      slot_asked <= '0;
      for (int k = 0; k < 4; k++) slot_class[k] <= CLASS_UNKNOWN;
    end else begin
      if (lookup_valid) slot_asked[ask_slot] <= 1'b1;

      if (lookup_return) begin
        slot_asked[answer_slot] <= 1'b0;
        if (ask_tag_epoch[1] == lookup_epoch && !epoch_bump) begin
          if (returned_old)        slot_class[answer_slot] <= CLASS_OLD;
          else if (!lookup_pending) slot_class[answer_slot] <= CLASS_SEND;
        end
      end

      // A refresh that starts makes every classification of a send stale
      if (epoch_bump)
        for (int k = 0; k < 4; k++)
          if (slot_class[k] == CLASS_SEND) slot_class[k] <= CLASS_UNKNOWN;

      if (fetch_stage[1]) slot_class[2'(slot_head + 2'(slot_count))] <= CLASS_UNKNOWN;
      if (live_pop)       slot_class[slot_head] <= CLASS_UNKNOWN;

      slot_count <= slot_count + 3'(fetch_stage[1]) - 3'(live_pop);
      if (live_pop) slot_head <= slot_head + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[1]) begin
      slot_word[2'(slot_head + 2'(slot_count))]     <= live_fetched;
      slot_position[2'(slot_head + 2'(slot_count))] <= fetch_position[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_consumed <= '0;
      live_consume  <= 1'b0;
      send_owed     <= 1'b0;
      drop_owed     <= 1'b0;
    end else begin
      live_consume <= live_pop;
      if (live_pop) live_consumed <= live_consumed + 1'b1;
      if (live_take) send_owed <= slot_word[slot_head].joined;
      if (live_drop) drop_owed <= slot_word[slot_head].joined;
    end
  end

  // ==========================================================================
  // Refresh head slots
  // ==========================================================================

  refresh_word_t        refresh_slot [3];
  logic [13:0]          refresh_slot_position [3];
  logic [1:0]           refresh_head;
  logic [1:0]           refresh_count;
  logic [1:0]           refresh_stage;
  logic [13:0]          refresh_fetch_position [2];
  logic                 refresh_pop;
  logic                 refresh_half;

  function automatic logic [1:0] slot_plus(input logic [1:0] slot, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(offset);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign refresh_fetch = refresh_fetch_pointer != refresh_tail
                         && 3'(refresh_count) + 3'(refresh_stage[0]) + 3'(refresh_stage[1]) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_fetch_pointer <= '0;
      refresh_stage         <= '0;
      refresh_head          <= '0;
      refresh_count         <= '0;
    end else begin
      if (refresh_fetch) refresh_fetch_pointer <= refresh_fetch_pointer + 1'b1;
      refresh_stage <= {refresh_stage[0], refresh_fetch};
      refresh_count <= refresh_count + 2'(refresh_stage[1]) - 2'(refresh_pop);
      if (refresh_pop) refresh_head <= slot_plus(refresh_head, 2'd1);
    end
  end

  refresh_word_t        refresh_fetched;

  always_ff @(posedge clk) begin
    refresh_fetch_position[0] <= refresh_fetch_pointer;
    refresh_fetch_position[1] <= refresh_fetch_position[0];
    refresh_fetched           <= refresh_q;
    if (refresh_stage[1]) begin
      refresh_slot[slot_plus(refresh_head, refresh_count)]          <= refresh_fetched;
      refresh_slot_position[slot_plus(refresh_head, refresh_count)] <= refresh_fetch_position[1];
    end
  end

  // The head entry ends its refresh when the next entry starts another one
  // or when nothing more has been committed. Commits are whole refreshes.
  refresh_word_t        refresh_entry;
  logic                 refresh_ready_head;
  logic                 refresh_last;
  logic                 refresh_end_known;
  logic                 refresh_two;
  logic                 refresh_final;

  always_comb begin
    refresh_entry      = refresh_slot[refresh_head];
    refresh_ready_head = refresh_count != '0;
    refresh_two        = refresh_entry.both || (refresh_entry.clear && refresh_entry.level);
    refresh_final      = !refresh_two || refresh_half;
    if (refresh_count >= 2'd2) begin
      refresh_end_known = 1'b1;
      refresh_last      = refresh_slot[slot_plus(refresh_head, 2'd1)].first;
    end else begin
      refresh_end_known = refresh_slot_position[refresh_head] + 1'b1 == refresh_tail;
      refresh_last      = 1'b1;
    end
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

  logic                 out_valid;
  publish_delta_t       out_delta;
  logic [SEQ_W-1:0]     out_seq;
  logic                 accept;
  logic                 accepted;
  logic [7:0]           used_seen;
  logic                 fifo_room;
  logic                 out_free;
  logic                 in_refresh;

  logic                 live_ready;
  logic                 refresh_can;
  logic                 refresh_starts;
  logic                 choose_refresh;
  logic                 choose_live;

  assign accept    = pub_valid && pub_ready;
  assign fifo_room = 9'(used_seen) + 9'(accepted) < 9'(PUBLISH_LIMIT);
  assign pub_valid = out_valid && fifo_room;
  assign out_free  = !out_valid || accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_seen <= '0;
      accepted  <= 1'b0;
    end else begin
      used_seen <= pub_used;
      accepted  <= accept;
    end
  end

  // A refresh delta may leave once the end of its entry's refresh is known,
  // and the first delta of a refresh needs room for its start event.
  assign live_ready     = head_free && !drop_owed && (send_owed || slot_class[slot_head] == CLASS_SEND);
  assign refresh_starts = refresh_entry.first && !refresh_half;
  assign refresh_can    = refresh_ready_head && (!refresh_final || refresh_end_known)
                          && (!refresh_starts || start_room);

  always_comb begin
    choose_refresh = 1'b0;
    choose_live    = 1'b0;
    if (out_free) begin
      if (in_refresh)                                    choose_refresh = refresh_can;
      else if (send_owed)                                choose_live    = live_ready;
      else if ((sweep_on || !live_above) && refresh_can) choose_refresh = 1'b1;
      else if (live_ready)                               choose_live    = 1'b1;
      else                                               choose_refresh = refresh_can;
    end
  end

  assign live_take    = choose_live;
  assign refresh_pop  = choose_refresh && refresh_final;
  assign epoch_bump   = choose_refresh && refresh_starts;
  assign start_valid  = epoch_bump;
  assign start_instrument = refresh_entry.word.level.instrument;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_refresh   <= 1'b0;
      refresh_half <= 1'b0;
      lookup_epoch <= '0;
      refresh_sent <= 1'b0;
    end else begin
      refresh_sent <= choose_refresh;
      if (epoch_bump) lookup_epoch <= lookup_epoch + 1'b1;
      if (choose_refresh) begin
        refresh_half <= !refresh_final;
        in_refresh   <= !(refresh_final && refresh_last);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= choose_refresh || choose_live;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_live) begin
      out_delta <= level_delta(slot_word[slot_head].word.level);
      out_seq   <= slot_word[slot_head].word.seq;
    end else if (choose_refresh) begin
      out_seq <= refresh_entry.word.seq;
      if (refresh_entry.both)
        out_delta <= clear_delta(refresh_half, refresh_entry.word.level.instrument);
      else if (refresh_entry.clear && !refresh_half)
        out_delta <= clear_delta(refresh_entry.word.level.side, refresh_entry.word.level.instrument);
      else
        out_delta <= level_delta(refresh_entry.word.level);
    end
  end

  assign pub_delta = out_delta;
  assign trace_seq = out_seq;

endmodule
