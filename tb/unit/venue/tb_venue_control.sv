// ============================================================================
// tb_venue_control.sv
// Venue control test with merge, engine, SRAM and queue models
// ============================================================================

`timescale 1ns/1ps

module tb_venue_control;
  import cda_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk_eng = 0;
  logic rst_eng = 1;

  always #5.333 clk_eng = !clk_eng;

  longint cycle = 0;

  always @(posedge clk_eng) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                          marker_valid = 0;
  logic [VENUE_W-1:0]            marker_venue = 0;
  feed_kind_e                    marker_kind  = FEED_LEVEL;
  logic [NUM_VENUES-1:0]         venue_accept;
  logic [NUM_VENUES-1:0]         venue_wait;
  logic [3*NUM_VENUES-1:0]       venue_state;
  logic [NUM_VENUES-1:0]         port_fault   = 0;
  logic [NUM_VENUES-1:0]         venue_enable = 6'b000111;
  logic [NUM_VENUES-1:0]         host_fault   = 0;
  logic                          int_op_valid;
  logic                          int_op_ready = 0;
  engine_op_t                    int_op;
  logic                          int_op_lock;
  logic                          int_op_unlock;
  logic                          sreq_valid;
  sram_request_t                 sreq;
  logic                          sret_valid;
  logic                          sret_ready;
  sram_return_t                  sret;
  logic [2*NUM_SLOTS*QTY_W-1:0]  purge_words_bid;
  logic [2*NUM_SLOTS*QTY_W-1:0]  purge_words_ask;
  logic                          purge_consumed_bid = 0;
  logic                          purge_consumed_buffer_bid = 0;
  logic                          purge_consumed_ask = 0;
  logic                          purge_consumed_buffer_ask = 0;
  logic [NUM_INSTRUMENTS-1:0]    port_table;
  logic [1:0]                    refresh_room;
  logic                          refresh_counted = 0;
  logic                          sweep_active;
  logic                          sweep_start;
  logic                          clear_active;
  logic                          sram_in_reset = 0;
  logic                          sram_idle     = 1;
  logic [1:0]                    correct_unsure = 0;
  logic [NUM_VENUES-1:0]         fault_status;
  logic [NUM_VENUES-1:0]         ignored_status;
  logic [31:0]                   purge_sweeps;
  logic [31:0]                   snapshot_ignored_count;

  // Instruments 0 to 299 publish on port 1 and the rest on port 0. With the
  // smaller port first, a pass ends on port 1's turn, which is where a
  // joining venue's second pass used to go wrong.
  localparam int PORT1_INSTRUMENTS = 300;

  always_comb for (int i = 0; i < NUM_INSTRUMENTS; i++) port_table[i] = i < PORT1_INSTRUMENTS;

  function automatic int port_of(int instrument);
    return instrument < PORT1_INSTRUMENTS ? 1 : 0;
  endfunction

  venue_control dut (
    .clk_eng, .rst_eng,
    .marker_valid, .marker_venue, .marker_kind,
    .venue_accept, .venue_wait, .venue_state, .port_fault, .venue_enable, .host_fault,
    .int_op_valid, .int_op_ready, .int_op, .int_op_lock, .int_op_unlock,
    .sreq_valid, .sreq_ready (1'b1), .sreq,
    .sret_valid, .sret_ready, .sret,
    .purge_words_bid, .purge_words_ask,
    .purge_consumed_bid, .purge_consumed_buffer_bid,
    .purge_consumed_ask, .purge_consumed_buffer_ask,
    .port_table, .refresh_room, .refresh_counted, .sweep_active, .sweep_start, .clear_active,
    .sram_in_reset, .sram_idle, .correct_unsure,
    .clear_fault_status (6'b0), .clear_ignored_status (6'b0),
    .fault_status, .ignored_status, .purge_sweeps, .snapshot_ignored_count
  );

  int errors = 0;

  task automatic fail(string message);
    $display("FAIL %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic venue_state_e state_of(int venue);
    return venue_state_e'(venue_state[3*venue +: 3]);
  endfunction

  task automatic check_state(int venue, venue_state_e want, string step);
    if (state_of(venue) != want)
      fail($sformatf("%s: venue %0d in %s, expected %s", step, venue, state_of(venue).name(), want.name()));
  endtask

  // ==========================================================================
  // Refresh queue model
  // ==========================================================================

  // Each port's refresh queue gains 22 deltas for a PURGE_LAST pair and two
  // for a CLEAR pair, QUEUE_LATENCY cycles after the merge takes the pair,
  // and drains one delta every DRAIN_PERIOD cycles. The room flag also
  // follows a forced-low override per port.
  localparam int QUEUE_DEPTH   = 512;
  localparam int QUEUE_LATENCY = 60;
  localparam int DRAIN_PERIOD  = 8;

  int     queue_level [2];
  int     counted_pending = 0;
  int     queue_peak  [2];
  int     arrivals    [$];
  longint arrival_at  [$];
  logic [1:0] room_forced_low = 2'b00;
  longint     room_low_since [2];

  assign refresh_room[0] = queue_level[0] <= QUEUE_DEPTH - 22 && !room_forced_low[0];
  assign refresh_room[1] = queue_level[1] <= QUEUE_DEPTH - 22 && !room_forced_low[1];

  always @(posedge clk_eng) begin
    if (cycle % DRAIN_PERIOD == 0)
      for (int p = 0; p < 2; p++) if (queue_level[p] > 0) queue_level[p]--;
    while (arrival_at.size() != 0 && arrival_at[0] <= cycle) begin
      int code;
      code = arrivals.pop_front();
      void'(arrival_at.pop_front());
      queue_level[code % 2] += code / 2;
      counted_pending++;
      if (queue_level[code % 2] > queue_peak[code % 2]) queue_peak[code % 2] = queue_level[code % 2];
      if (queue_level[code % 2] > QUEUE_DEPTH) fail($sformatf("refresh queue %0d overflow", code % 2));
    end
  end

  // The delta unit counts each refresh pair as it reaches the queue
  always @(posedge clk_eng) begin
    refresh_counted <= counted_pending > 0;
    if (counted_pending > 0) counted_pending--;
    if (rst_eng) counted_pending = 0;
  end

  task automatic force_room_low(int port, bit low);
    @(negedge clk_eng);
    room_forced_low[port] = low;
    room_low_since[port]  = cycle;
  endtask

  // ==========================================================================
  // SRAM and engine models
  // ==========================================================================

  sram_return_t returns [$];
  sram_return_t inject  [$];

  function automatic logic [QTY_W-1:0] word_value(int venue, int instrument, int side, int slot);
    return QTY_W'((venue << 20) ^ (instrument << 6) ^ (side << 5) ^ slot);
  endfunction

  assign sret_valid = inject.size() != 0 || returns.size() != 0;
  assign sret       = inject.size() != 0 ? inject[0] : returns.size() != 0 ? returns[0] : '0;

  always @(posedge clk_eng) begin
    if (sret_valid && sret_ready) begin
      if (inject.size() != 0) void'(inject.pop_front());
      else                    void'(returns.pop_front());
    end
  end

  // Purge reads answer with 32 words
  always @(posedge clk_eng) begin
    if (sreq_valid) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        sram_return_t x;
        x              = '0;
        x.kind         = SRET_PURGE_WORD;
        x.venue        = sreq.venue;
        x.side         = sreq.side;
        x.instrument   = sreq.instrument;
        x.slot         = SLOT_W'(slot);
        x.purge_buffer = sreq.purge_buffer;
        x.last         = slot == NUM_SLOTS - 1;
        x.amount       = AGG_W'(word_value(sreq.venue, sreq.instrument, sreq.side, slot));
        returns.push_back(x);
      end
    end
  end

  task automatic inject_return(sram_ret_kind_e kind, int venue, int instrument);
    sram_return_t x;
    x            = '0;
    x.kind       = kind;
    x.venue      = VENUE_W'(venue);
    x.instrument = INSTR_W'(instrument);
    x.slot       = 5'd3;
    x.generation = 4'd6;
    x.epoch      = 4'd9;
    x.stamp      = STAMP_W'(14'h2ABC);
    x.amount     = -29'sd5;
    inject.push_back(x);
  endtask

  // ==========================================================================
  // Merge model
  // ==========================================================================

  // The merge takes an op in about two cycles of three. While the last op it
  // took carried int_op_lock, only the ask op of the same pair, a CORRECT or
  // the next PURGE pair of the same instrument may follow. int_op_unlock
  // releases it in a cycle when no op is offered.
  int         purged [NUM_VENUES][NUM_INSTRUMENTS][2];
  int         clears;
  int         corrects;
  int         escapes;
  int         purge_order [$];
  int         consume_bid [$];
  int         consume_ask [$];

  logic       locked = 0;
  engine_op_t last_op;
  logic       was_valid = 0;
  logic       was_taken = 0;

  // Groups of PURGE pairs, one per instrument visit
  logic                  in_group = 0;
  int                    group_instrument;
  logic [NUM_VENUES-1:0] group_venues;
  int                    group_size;
  read_origin_e          group_origins [$];
  int                    groups_by_size [NUM_VENUES + 1];
  int                    joiner_groups_by_size [NUM_VENUES + 1];
  int                    joiner = -1;
  int                    starts_in_hold [2];
  int                    clears_in_hold;
  int                    aborted_groups;

  always @(posedge clk_eng) int_op_ready <= !rst_eng && ($urandom % 3 != 0);

  // Room is judged when an op is first offered, because the merge may take it later
  always @(posedge clk_eng) begin
    logic fresh;
    fresh     = int_op_valid && (!was_valid || was_taken);
    was_valid <= int_op_valid;
    was_taken <= int_op_valid && int_op_ready;

    if (fresh && !rst_eng && !int_op.side) begin
      int port;
      port = port_of(int_op.instrument);
      if (int_op.kind == OP_CLEAR && room_forced_low[port] && cycle > room_low_since[port] + 1) begin
        clears_in_hold++;
        fail($sformatf("CLEAR of instrument %0d offered while port %0d had no room",
                       int_op.instrument, port));
      end
      if (int_op.kind == OP_PURGE && !locked) begin
        if (room_forced_low[port] && cycle > room_low_since[port] + 1)
          fail($sformatf("PURGE group of instrument %0d offered while port %0d had no room",
                         int_op.instrument, port));
        if (room_forced_low != 2'b00) starts_in_hold[port]++;
      end
    end
  end

  always @(posedge clk_eng) begin
    purge_consumed_bid <= 1'b0;
    purge_consumed_ask <= 1'b0;
    if (consume_bid.size() != 0) begin
      purge_consumed_bid        <= 1'b1;
      purge_consumed_buffer_bid <= consume_bid.pop_front();
    end
    if (consume_ask.size() != 0) begin
      purge_consumed_ask        <= 1'b1;
      purge_consumed_buffer_ask <= consume_ask.pop_front();
    end

    // The merge and the engines are reset with clk_eng
    if (rst_eng) begin
      locked   <= 1'b0;
      in_group <= 1'b0;
      consume_bid.delete();
      consume_ask.delete();
    end

    if (int_op_unlock && !int_op_valid && !rst_eng && locked) begin
      aborted_groups++;
      locked   <= 1'b0;
      in_group <= 1'b0;
    end

    if (int_op_valid && int_op_ready && !rst_eng) begin
      if (locked) begin
        if (!last_op.side && last_op.kind != OP_CORRECT) begin
          if (int_op.kind != last_op.kind || int_op.venue != last_op.venue
              || int_op.instrument != last_op.instrument || !int_op.side)
            fail($sformatf("pair split: %s after %s", int_op.kind.name(), last_op.kind.name()));
        end else if (int_op.kind == OP_CORRECT) begin
          escapes++;
        end else if (int_op.kind != OP_PURGE || int_op.side || !in_group
                     || int_op.instrument != group_instrument || group_venues[int_op.venue]) begin
          fail($sformatf("group split: %s venue %0d instrument %0d", int_op.kind.name(),
                         int_op.venue, int_op.instrument));
        end
      end
      locked  <= int_op_lock;
      last_op <= int_op;

      case (int_op.kind)
        OP_FENCE: begin
          sram_return_t x;
          x            = '0;
          x.kind       = SRET_FENCE_DONE;
          x.venue      = int_op.venue;
          x.side       = int_op.side;
          x.instrument = int_op.instrument;
          returns.push_back(x);
        end
        OP_PURGE: begin
          logic [2*NUM_SLOTS*QTY_W-1:0] words;
          words = int_op.side ? purge_words_ask : purge_words_bid;
          for (int slot = 0; slot < NUM_SLOTS; slot++)
            if (words[(int_op.purge_buffer*NUM_SLOTS + slot)*QTY_W +: QTY_W]
                != word_value(int_op.venue, int_op.instrument, int_op.side, slot)) begin
              fail($sformatf("purge word venue %0d instrument %0d side %0d slot %0d",
                             int_op.venue, int_op.instrument, int_op.side, slot));
              break;
            end
          if (state_of(int_op.venue) != VENUE_PURGE)
            fail($sformatf("PURGE op of venue %0d in %s", int_op.venue, state_of(int_op.venue).name()));
          purged[int_op.venue][int_op.instrument][int_op.side]++;
          if (int_op.side) consume_ask.push_back(int_op.purge_buffer);
          else             consume_bid.push_back(int_op.purge_buffer);

          if (!int_op.side) begin
            purge_order.push_back(int_op.instrument);
            if (!in_group) begin
              in_group         <= 1'b1;
              group_instrument = int_op.instrument;
              group_venues     = '0;
              group_origins.delete();
            end
            group_venues[int_op.venue] = 1'b1;
            group_origins.push_back(read_origin_e'(int_op.origin));
          end else begin
            if (int_op.origin != group_origins[$])
              fail($sformatf("ask origin %s differs from bid", int_op.origin.name()));
            if (!int_op_lock) begin
              in_group <= 1'b0;
              group_size = group_origins.size();
              for (int k = 0; k < group_size; k++)
                if (group_origins[k] != (k == group_size - 1 ? PURGE_LAST : PURGE_EARLY))
                  fail($sformatf("instrument %0d group of %0d: pair %0d has origin %s",
                                 group_instrument, group_size, k, group_origins[k].name()));
              groups_by_size[group_size]++;
              if (joiner >= 0 && group_venues[joiner]) joiner_groups_by_size[group_size]++;
              arrivals.push_back(22 * 2 + port_of(group_instrument));
              arrival_at.push_back(cycle + QUEUE_LATENCY);
            end
          end
        end
        OP_CLEAR: begin
          clears++;
          if (int_op.side) begin
            arrivals.push_back(2 * 2 + port_of(int_op.instrument));
            arrival_at.push_back(cycle + QUEUE_LATENCY);
          end
        end
        OP_CORRECT: begin
          corrects++;
          if (int_op.slot != 5'd3 || int_op.generation != 4'd6 || int_op.epoch != 4'd9
              || int_op.stamp != STAMP_W'(14'h2ABC) || int_op.amount != -32'sd5)
            fail($sformatf("CORRECT fields: slot %0d generation %0d epoch %0d stamp %h amount %0d",
                           int_op.slot, int_op.generation, int_op.epoch, int_op.stamp, int_op.amount));
        end
        default: fail($sformatf("unexpected op %s", int_op.kind.name()));
      endcase
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic marker(int venue, feed_kind_e kind);
    @(negedge clk_eng);
    marker_valid = 1'b1;
    marker_venue = VENUE_W'(venue);
    marker_kind  = kind;
    @(negedge clk_eng);
    marker_valid = 1'b0;
    repeat (2) @(negedge clk_eng);
  endtask

  // The pulse crosses the boundary register, so the state changes two edges
  // after it is raised
  task automatic pulse_host_fault(logic [NUM_VENUES-1:0] venues);
    @(negedge clk_eng);
    host_fault = venues;
    @(negedge clk_eng);
    host_fault = '0;
    @(negedge clk_eng);
  endtask

  task automatic wait_state(int venue, venue_state_e want, int limit, string step);
    int cycles;
    cycles = 0;
    while (state_of(venue) != want && cycles < limit) begin
      @(posedge clk_eng);
      cycles++;
    end
    check_state(venue, want, step);
  endtask

  task automatic check_purged(int venue, int want, string step);
    for (int i = 0; i < NUM_INSTRUMENTS; i++)
      for (int side = 0; side < 2; side++)
        if (purged[venue][i][side] != want) begin
          fail($sformatf("%s: venue %0d instrument %0d side %0d purged %0d times, expected %0d",
                         step, venue, i, side, purged[venue][i][side], want));
          return;
        end
  endtask

  task automatic clear_purged();
    for (int v = 0; v < NUM_VENUES; v++)
      for (int i = 0; i < NUM_INSTRUMENTS; i++)
        for (int side = 0; side < 2; side++) purged[v][i][side] = 0;
    for (int k = 0; k <= NUM_VENUES; k++) begin
      groups_by_size[k]        = 0;
      joiner_groups_by_size[k] = 0;
    end
    purge_order.delete();
  endtask

  task automatic snapshot(int venue);
    marker(venue, FEED_SNAP_BEGIN);
    check_state(venue, VENUE_SNAPSHOT, "snapshot begin");
    marker(venue, FEED_SNAP_END);
    check_state(venue, VENUE_LIVE, "snapshot end");
  endtask

  task automatic wait_clear_sweep(int want, string step);
    wait (!dut.clearing);
    if (clears != want) fail($sformatf("%s CLEAR sweep issued %0d CLEAR ops", step, clears));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int SWEEP_CYCLES = 400_000;

  initial begin
    repeat (20) @(posedge clk_eng);

    // Reset: CLEAR sweep after the SRAM is idle, paced by refresh_room.
    // Instrument 0 publishes on port 1, so with its room low the sweep waits.
    room_forced_low[1] = 1'b1;
    room_low_since[1]  = 0;
    rst_eng = 0;
    repeat (3000) @(posedge clk_eng);
    if (clears != 0) fail($sformatf("%0d CLEAR ops while port 1 had no room", clears));
    force_room_low(1, 1'b0);
    wait_clear_sweep(2 * NUM_INSTRUMENTS, "reset");
    check_state(0, VENUE_WAIT_SNAPSHOT, "after reset");
    check_state(3, VENUE_OUT, "disabled after reset");

    // Fault and early snapshot in WAIT_SNAPSHOT
    port_fault[1] = 1'b1;
    repeat (3) @(posedge clk_eng);
    marker(1, FEED_SNAP_BEGIN);
    check_state(1, VENUE_WAIT_SNAPSHOT, "snapshot begin with port_fault");
    if (snapshot_ignored_count != 1 || !ignored_status[1] || !fault_status[1])
      fail($sformatf("WAIT_SNAPSHOT fault: ignored %0d, status %b %b",
                     snapshot_ignored_count, ignored_status, fault_status));
    port_fault[1] = 1'b0;

    // Both venues live
    snapshot(0);
    snapshot(1);
    if (venue_accept[1:0] != 2'b11) fail($sformatf("venue_accept %b", venue_accept));

    // A GAP faults venue 1, which drains and starts the sweep
    clear_purged();
    marker(1, FEED_GAP);
    check_state(1, VENUE_DRAIN, "GAP in LIVE");
    wait_state(1, VENUE_PURGE, 100, "fence completion");

    // Port 0 without room: its instruments wait and port 1's go on
    wait (purge_order.size() == 40);
    starts_in_hold = '{0, 0};
    force_room_low(0, 1'b1);
    repeat (6000) @(posedge clk_eng);
    force_room_low(0, 1'b0);
    if (starts_in_hold[1] < 10) fail($sformatf("%0d port 1 groups while port 0 waited", starts_in_hold[1]));
    $display("room hold: %0d port 1 groups, %0d port 0 groups", starts_in_hold[1], starts_in_hold[0]);

    // Venue 0 joins mid-sweep after a host fault
    wait (purge_order.size() == 141);
    joiner = 0;
    pulse_host_fault(6'b000001);
    check_state(0, VENUE_DRAIN, "host fault in LIVE");
    marker(0, FEED_SNAP_BEGIN);
    check_state(0, VENUE_DRAIN, "snapshot begin in DRAIN");
    wait_state(0, VENUE_PURGE, 200, "second fence completion");
    pulse_host_fault(6'b000010);
    check_state(1, VENUE_PURGE, "fault in PURGE");

    wait_state(1, VENUE_WAIT_SNAPSHOT, SWEEP_CYCLES, "first venue purged");
    wait_state(0, VENUE_WAIT_SNAPSHOT, SWEEP_CYCLES, "joining venue purged");
    wait (!sweep_active);
    check_purged(1, 1, "sweep");
    check_purged(0, 1, "joined sweep");
    if (purge_order[0] != 300 || purge_order[1] != 0 || purge_order[2] != 301 || purge_order[3] != 1)
      fail($sformatf("sweep order %0d %0d %0d %0d", purge_order[0], purge_order[1], purge_order[2],
                     purge_order[3]));
    if (joiner_groups_by_size[2] == 0 || joiner_groups_by_size[1] == 0)
      fail($sformatf("joining venue in %0d groups of two and %0d alone",
                     joiner_groups_by_size[2], joiner_groups_by_size[1]));
    if (joiner_groups_by_size[1] + joiner_groups_by_size[2] != NUM_INSTRUMENTS)
      fail("joining venue visited a wrong number of instruments");
    if (snapshot_ignored_count != 2 || purge_sweeps != 1)
      fail($sformatf("counters: ignored %0d sweeps %0d", snapshot_ignored_count, purge_sweeps));
    $display("joined sweep: %0d groups of two, %0d of one", groups_by_size[2], groups_by_size[1]);
    joiner = -1;

    // A mismatch sends a CORRECT and faults the venue
    snapshot(0);
    inject_return(SRET_CORRECT, 0, 7);
    repeat (8) @(posedge clk_eng);
    if (corrects != 1) fail($sformatf("CORRECT ops %0d", corrects));
    check_state(0, VENUE_DRAIN, "mismatch in LIVE");
    wait_state(0, VENUE_PURGE, 200, "mismatch fence");
    wait_state(0, VENUE_WAIT_SNAPSHOT, SWEEP_CYCLES, "mismatch purge");
    wait (!sweep_active);

    // Three venues in one sweep. Two CORRECTs ahead of the third pair's
    // words block the return stream, so the held one must go inside the group.
    clear_purged();
    snapshot(0);
    snapshot(1);
    snapshot(2);
    pulse_host_fault(6'b000111);
    wait_state(2, VENUE_PURGE, 400, "three venues drained");
    escapes = 0;
    wait (groups_by_size[3] == 20);
    wait (locked && last_op.side && last_op.kind == OP_PURGE && in_group && group_origins.size() == 2);
    inject_return(SRET_CORRECT, 0, 9);
    inject_return(SRET_CORRECT, 1, 9);
    wait_state(0, VENUE_WAIT_SNAPSHOT, SWEEP_CYCLES, "three venues purged");
    wait (!sweep_active);
    for (int v = 0; v < 3; v++) check_purged(v, 1, "three venues");
    if (escapes == 0) fail("no CORRECT went inside a PURGE group");
    if (groups_by_size[3] < 400) fail($sformatf("%0d groups of three", groups_by_size[3]));
    $display("three venues: %0d groups of three, %0d CORRECT inside a group", groups_by_size[3], escapes);

    // An uncorrectable word while a group waits for its words aborts it with
    // the merge still locked. Venue control releases the merge, and no CLEAR
    // pair goes while its port has no room, the first included.
    snapshot(0);
    snapshot(1);
    snapshot(2);
    pulse_host_fault(6'b000111);
    wait_state(2, VENUE_PURGE, 400, "three venues drained again");
    wait (groups_by_size[3] > 30);
    wait (locked && last_op.side && last_op.kind == OP_PURGE && in_group && group_origins.size() == 2);
    room_forced_low   = 2'b11;
    room_low_since[0] = cycle;
    room_low_since[1] = cycle;
    clears         = 0;
    clears_in_hold = 0;
    inject_return(SRET_UNCORRECTABLE, 0, 0);
    repeat (8) @(posedge clk_eng);
    check_state(0, VENUE_WAIT_SNAPSHOT, "uncorrectable word");
    if (!dut.clearing) fail("no CLEAR sweep after an uncorrectable word");
    marker(0, FEED_SNAP_BEGIN);
    check_state(0, VENUE_WAIT_SNAPSHOT, "snapshot begin during CLEAR sweep");
    repeat (2000) @(posedge clk_eng);
    if (clears != 0 || clears_in_hold != 0 || locked || aborted_groups != 1)
      fail($sformatf("%0d CLEAR ops without room, merge locked %0d, %0d groups cut short",
                     clears, locked, aborted_groups));
    force_room_low(0, 1'b0);
    force_room_low(1, 1'b0);
    wait_clear_sweep(2 * NUM_INSTRUMENTS, "uncorrectable");

    // An engine that drops a CORRECT it cannot place starts the same CLEAR
    // sweep, from LIVE and from the middle of a purge
    clear_purged();
    snapshot(0);
    snapshot(1);
    marker(1, FEED_GAP);
    wait_state(1, VENUE_PURGE, 200, "GAP before an unsure CORRECT");
    wait (purge_order.size() > 20);
    clears = 0;
    @(negedge clk_eng);
    correct_unsure = 2'b10;
    @(negedge clk_eng);
    correct_unsure = 2'b00;
    repeat (3) @(posedge clk_eng);
    check_state(0, VENUE_WAIT_SNAPSHOT, "unsure CORRECT in LIVE");
    check_state(1, VENUE_WAIT_SNAPSHOT, "unsure CORRECT in PURGE");
    if (!dut.clearing || sweep_active) fail("no CLEAR sweep, or the purge sweep goes on, after an unsure CORRECT");
    wait_clear_sweep(2 * NUM_INSTRUMENTS, "unsure CORRECT");

    // Host enable cleared in LIVE ends in OUT after the purge
    clear_purged();
    snapshot(2);
    venue_enable[2] = 1'b0;
    repeat (3) @(posedge clk_eng);
    check_state(2, VENUE_DRAIN, "enable cleared in LIVE");
    wait_state(2, VENUE_OUT, SWEEP_CYCLES, "disabled venue purged");
    check_purged(2, 1, "disabled venue");

    // Engine reset in the middle of a sweep waits for the SRAM to be idle
    snapshot(1);
    marker(1, FEED_GAP);
    wait_state(1, VENUE_PURGE, 200, "GAP before engine reset");
    wait (purge_order.size() > NUM_INSTRUMENTS + 40);
    @(negedge clk_eng);
    rst_eng   = 1'b1;
    sram_idle = 1'b0;
    repeat (16) @(negedge clk_eng);
    rst_eng = 1'b0;
    returns.delete();
    clears = 0;
    repeat (50) @(posedge clk_eng);
    if (clears != 0 || int_op_valid) fail("op issued before the SRAM controller was idle");
    check_state(1, VENUE_WAIT_SNAPSHOT, "engine reset");
    check_state(2, VENUE_OUT, "engine reset, disabled venue");
    sram_idle = 1'b1;
    wait_clear_sweep(2 * NUM_INSTRUMENTS, "engine reset");
    if (sweep_active) fail("sweep active after the engine reset");

    $display("refresh queue peaks: port 0 %0d, port 1 %0d of %0d", queue_peak[0], queue_peak[1], QUEUE_DEPTH);
    if (errors == 0) $display("venue_control: 1 passed, 0 failed");
    else             $display("venue_control: 0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0) $fatal(1, "venue_control test failed");
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "venue_control test timed out");
  end

endmodule
