// ============================================================================
// tb_delta.sv
// Delta unit smoke testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_delta;
  import cda_pkg::*;

  localparam int ACTIVE  = 8;
  localparam int PRICES  = 10;
  localparam int HISTORY = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]                  comp_valid;
  logic [1:0]                  comp_ready;
  completion_t                 comp [2];
  logic                        refresh_valid;
  logic                        refresh_ready;
  logic [INSTR_W-1:0]          refresh_instrument;
  logic                        sweep_active;
  logic                        sweep_start;
  logic [NUM_INSTRUMENTS-1:0]  port_table;
  logic                        table_write;
  logic [INSTR_W-1:0]          table_instrument;
  logic [31:0]                 high_water;
  logic                        host_read_valid;
  completion_t                 host_read_beat;
  logic [1:0]                  pub_valid;
  logic [1:0]                  pub_ready;
  publish_delta_t              pub_delta [2];
  logic [7:0]                  pub_used [2];
  logic [1:0]                  tx_in_reset;
  logic [1:0]                  trace_pub_valid;
  logic [SEQ_W-1:0]            trace_pub_seq [2];
  publish_delta_t              trace_pub_delta [2];
  logic [31:0]                 negative_count;
  logic [31:0]                 mark_count;
  logic [31:0]                 refresh_count;

  delta_unit dut (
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
    .port_table         (port_table),
    .table_write        (table_write),
    .table_instrument   (table_instrument),
    .high_water         (high_water),
    .host_read_valid    (host_read_valid),
    .host_read_beat     (host_read_beat),
    .pub_valid          (pub_valid),
    .pub_ready          (pub_ready),
    .pub_delta          (pub_delta),
    .pub_used           (pub_used),
    .tx_in_reset        (tx_in_reset),
    .trace_pub_valid    (trace_pub_valid),
    .trace_pub_seq      (trace_pub_seq),
    .trace_pub_delta    (trace_pub_delta),
    .negative_count     (negative_count),
    .mark_count         (mark_count),
    .refresh_count      (refresh_count)
  );

  // ==========================================================================
  // Book model and history
  // ==========================================================================

  // Prices 0 to 9 only, so every level is in the top ten. A quantity of 0
  // means no level.
  int         book_quantity [2][ACTIVE][PRICES];
  logic [5:0] book_map      [2][ACTIVE][PRICES];

  int         history_seq      [2][ACTIVE][HISTORY];
  int         history_quantity [2][ACTIVE][HISTORY][PRICES];
  logic [5:0] history_map      [2][ACTIVE][HISTORY][PRICES];
  int         history_length   [2][ACTIVE];

  int errors = 0;
  int phase  = 0;

  function automatic void fail(input string message);
    $display("ERROR %0t phase %0d: %s", $time, phase, message);
    errors++;
  endfunction

  function automatic void snapshot(input int side, input int instrument, input int seq);
    int n;
    n = history_length[side][instrument];
    if (n == HISTORY) begin
      fail("history full");
      return;
    end
    history_seq[side][instrument][n] = seq;
    for (int p = 0; p < PRICES; p++) begin
      history_quantity[side][instrument][n][p] = book_quantity[side][instrument][p];
      history_map[side][instrument][n][p]      = book_map[side][instrument][p];
    end
    history_length[side][instrument] = n + 1;
  endfunction

  // ==========================================================================
  // Engine model: completion beats per side
  // ==========================================================================

  completion_t beats [2][$];
  int          next_seq   = 0;
  int          purge_mode = 0;

  function automatic completion_t empty_beat(input op_kind_e kind, input int seq, input int side,
                                             input int instrument, input read_origin_e origin);
    completion_t beat;
    beat             = '0;
    beat.kind        = kind;
    beat.merge_seq   = SEQ_W'(seq);
    beat.side        = side[0];
    beat.instrument  = INSTR_W'(instrument);
    beat.origin      = origin;
    beat.last        = 1'b1;
    return beat;
  endfunction

  // Ten beats of one side, rank 0 to 9
  function automatic void ten_beats(input op_kind_e kind, input int seq, input int side,
                                    input int instrument, input read_origin_e origin,
                                    input logic changed);
    completion_t beat;
    int rank;
    rank = 0;
    for (int k = 0; k < PRICES; k++) begin
      int price;
      price = side == 0 ? PRICES - 1 - k : k;
      beat = empty_beat(kind, seq, side, instrument, origin);
      beat.last    = 1'b0;
      beat.changed = changed;
      if (instrument < ACTIVE && book_quantity[side][instrument][price] != 0) begin
        beat.level_valid = 1'b1;
        beat.price       = PRICE_W'(price + 1000);
        beat.quantity    = book_quantity[side][instrument][price];
        beat.map         = book_map[side][instrument][price];
        beats[side].push_back(beat);
        rank++;
      end
    end
    for (; rank < PRICES; rank++) begin
      beat = empty_beat(kind, seq, side, instrument, origin);
      beat.last    = 1'b0;
      beat.changed = changed;
      beats[side].push_back(beat);
    end
    beats[side][$].last = 1'b1;
  endfunction

  function automatic void issue_update(input int side, input int instrument, input int forced = 0);
    completion_t beat;
    int price;
    int quantity;
    int seq;
    seq      = next_seq++;
    price    = $urandom_range(PRICES - 1);
    quantity = ($urandom_range(9) < 3) ? 0 : int'($urandom_range(5000, 1));
    if ($urandom_range(30) == 0) quantity = -int'($urandom_range(50, 1));
    if (forced != 0) quantity = forced;
    if (book_quantity[side][instrument][price] == 0 && quantity == 0) begin
      beats[side].push_back(empty_beat(OP_UPDATE, seq, side, instrument, READ_REFRESH));
    end else begin
      book_quantity[side][instrument][price] = quantity < 0 ? 0 : quantity;
      book_map[side][instrument][price]      = quantity > 0 ? 6'($urandom_range(63, 1)) : 6'd0;
      beat = empty_beat(OP_UPDATE, seq, side, instrument, READ_REFRESH);
      beat.level_valid = 1'b1;
      beat.price       = PRICE_W'(price + 1000);
      beat.quantity    = quantity;
      beat.map         = quantity < 0 ? 6'd5 : book_map[side][instrument][price];
      if (phase == 3 && instrument == 2) hot_generated++;
      if (quantity < 0) book_map[side][instrument][price] = 6'd0;
      beats[side].push_back(beat);
    end
    snapshot(side, instrument, seq);
  endfunction

  function automatic void issue_purge(input int instrument);
    for (int side = 0; side < 2; side++) begin
      logic changed;
      int   seq;
      seq     = next_seq++;
      changed = 1'b0;
      if (instrument < ACTIVE) begin
        for (int p = 0; p < PRICES; p++) begin
          if (book_quantity[side][instrument][p] != 0 && $urandom_range(2) == 0) begin
            book_quantity[side][instrument][p] = 0;
            book_map[side][instrument][p]      = 6'd0;
            changed = 1'b1;
          end
        end
        snapshot(side, instrument, seq);
      end
      ten_beats(OP_PURGE, seq, side, instrument, READ_REFRESH, changed);
    end
  endfunction

  function automatic void issue_clear(input int instrument);
    for (int side = 0; side < 2; side++) begin
      logic changed;
      int   seq;
      seq     = next_seq++;
      changed = 1'b0;
      if (instrument < ACTIVE) begin
        for (int p = 0; p < PRICES; p++) begin
          if (book_quantity[side][instrument][p] != 0) changed = 1'b1;
          book_quantity[side][instrument][p] = 0;
          book_map[side][instrument][p]      = 6'd0;
        end
        snapshot(side, instrument, seq);
      end
      ten_beats(OP_CLEAR, seq, side, instrument, READ_REFRESH, changed);
    end
  endfunction

  function automatic void issue_read_pair(input int instrument);
    for (int side = 0; side < 2; side++) begin
      ten_beats(OP_READ, next_seq, side, instrument, READ_REFRESH, 1'b0);
      next_seq++;
    end
  endfunction

  // Engine outputs, stalled at random
  int stall_percent = 30;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (comp_valid[s] && comp_ready[s]) void'(beats[s].pop_front());
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      comp_valid[s] <= beats[s].size() != 0 && !rst && $urandom_range(99) >= stall_percent;
      comp[s]       <= beats[s].size() != 0 ? beats[s][0] : '0;
    end
  end

  // Merge order as consumed behind the input registers
  int consumed_next = 0;
  int host_beats    = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (dut.stream_valid[s] && dut.stream_ready[s] && dut.stream[s].last) begin
        if (int'(dut.stream[s].merge_seq) != (consumed_next & 16'hFFFF))
          fail($sformatf("op %0d consumed, expected %0d", dut.stream[s].merge_seq, consumed_next));
        consumed_next++;
      end
    end
    if (host_read_valid) host_beats++;
  end

  // ==========================================================================
  // Publish side: FIFO occupancy model and consumers
  // ==========================================================================

  int   fifo_level [2];
  int   fifo_content [2][$];
  int   drain_gap  [2];
  logic drain_stop [2];

  // The publish FIFO is modelled by the instruments of its deltas, and one
  // leaves every nine cycles.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (tx_in_reset[p]) begin
        fifo_content[p].delete();
        drain_gap[p] <= 0;
      end else begin
        if (fifo_content[p].size() != 0 && drain_gap[p] == 0 && !drain_stop[p])
          void'(fifo_content[p].pop_front());
        if (pub_valid[p] && pub_ready[p]) fifo_content[p].push_back(int'(pub_delta[p].instrument));
        drain_gap[p] <= drain_gap[p] == 0 ? 8 : drain_gap[p] - 1;
      end
      fifo_level[p] = fifo_content[p].size();
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pub_used[p]  = 8'(fifo_level[p]);
      pub_ready[p] = !tx_in_reset[p];
    end
  end

  int         consumer_quantity [2][2][NUM_INSTRUMENTS][PRICES];
  logic [5:0] consumer_map      [2][2][NUM_INSTRUMENTS][PRICES];
  int         pending_seq  [2][NUM_INSTRUMENTS];
  int         pending_side [2][NUM_INSTRUMENTS];
  int         last_seq     [NUM_INSTRUMENTS];
  int         last_port    [NUM_INSTRUMENTS];
  int         hot_generated = 0;
  int         hot_published = 0;
  int         moves         = 0;
  int         published    [2];
  int         clears       [2];

  // The consumer must equal the book at the delta's merge sequence number
  // once every delta of that op and side has arrived.
  function automatic void check_side(input int port, input int instrument, input int side,
                                     input int seq);
    int n;
    int found;
    if (instrument >= ACTIVE) begin
      for (int p = 0; p < PRICES; p++)
        if (consumer_quantity[port][side][instrument][p] != 0)
          fail($sformatf("port %0d instrument %0d has a level", port, instrument));
      return;
    end
    found = -1;
    n = history_length[side][instrument];
    for (int k = 0; k < n; k++)
      if (history_seq[side][instrument][k] <= seq) found = k;
    for (int p = 0; p < PRICES; p++) begin
      int   expect_quantity;
      logic [5:0] expect_map;
      expect_quantity = found < 0 ? 0 : history_quantity[side][instrument][found][p];
      expect_map      = found < 0 ? 6'd0 : history_map[side][instrument][found][p];
      if (consumer_quantity[port][side][instrument][p] != expect_quantity
          || (expect_quantity != 0 && consumer_map[port][side][instrument][p] != expect_map))
        fail($sformatf("port %0d instrument %0d side %0d price %0d at seq %0d: %0d, expected %0d",
                       port, instrument, side, p, seq,
                       consumer_quantity[port][side][instrument][p], expect_quantity));
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (tx_in_reset[p]) begin
        for (int i = 0; i < NUM_INSTRUMENTS; i++) begin
          pending_seq[p][i] = -1;
          for (int s = 0; s < 2; s++)
            for (int k = 0; k < PRICES; k++) consumer_quantity[p][s][i][k] = 0;
        end
      end else if (trace_pub_valid[p] && !rst) begin
        publish_delta_t d;
        int seq;
        int i;
        int s;
        d   = trace_pub_delta[p];
        // Unwrap the 16-bit number against the next one issued
        seq = next_seq - ((next_seq - int'(trace_pub_seq[p])) & 16'hFFFF);
        i   = int'(d.instrument);
        s   = int'(d.side);
        published[p]++;

        if (d.instrument >= 16'(NUM_INSTRUMENTS)) fail("instrument out of range");
        if (seq < last_seq[i]) fail($sformatf("instrument %0d reordered: %0d after %0d", i, seq, last_seq[i]));
        last_seq[i] = seq;

        // An instrument that changes port starts with a refresh there
        if (last_port[i] >= 0 && last_port[i] != p) begin
          moves++;
          if (d.kind != PUBLISH_CLEAR) fail($sformatf("instrument %0d moved without a refresh", i));
          foreach (fifo_content[last_port[i]][k])
            if (fifo_content[last_port[i]][k] == i)
              fail($sformatf("instrument %0d moved before its old deltas were sent", i));
        end
        last_port[i] = p;
        if (phase == 3 && i == 2) hot_published++;

        if (pending_seq[p][i] >= 0 && (pending_seq[p][i] != seq || pending_side[p][i] != s))
          check_side(p, i, pending_side[p][i], pending_seq[p][i]);
        pending_seq[p][i]  = seq;
        pending_side[p][i] = s;

        if (d.kind == PUBLISH_CLEAR) begin
          clears[p]++;
          for (int k = 0; k < PRICES; k++) consumer_quantity[p][s][i][k] = 0;
        end else if (d.kind == PUBLISH_LEVEL) begin
          if (d.price < 1000 || d.price >= 1000 + PRICES) fail("price out of range");
          else begin
            consumer_quantity[p][s][i][d.price - 1000] = int'(d.quantity);
            consumer_map[p][s][i][d.price - 1000]      = d.map;
          end
        end else begin
          fail("bad delta kind");
        end
      end
    end
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // One merge grant, refresh READ pairs first
  task automatic merge_step(input int hot, input int hot_percent);
    if (refresh_valid && !refresh_ready) begin
      issue_read_pair(int'(refresh_instrument));
      refresh_ready <= 1'b1;
      @(posedge clk);
      refresh_ready <= 1'b0;
      return;
    end
    if ($urandom_range(99) < 60) begin
      int instrument;
      instrument = ($urandom_range(99) < hot_percent) ? hot : int'($urandom_range(ACTIVE - 1));
      issue_update($urandom_range(1), instrument);
    end else if ($urandom_range(99) < 3) begin
      int side;
      side = $urandom_range(1);
      ten_beats(OP_READ, next_seq++, side, 3, READ_HOST, 1'b0);
    end else if ($urandom_range(99) < 3) begin
      int side;
      side = $urandom_range(1);
      beats[side].push_back(empty_beat(OP_FENCE, next_seq++, side, 0, READ_REFRESH));
    end
    @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int k = 0; k < limit && quiet < 400; k++) begin
      if (refresh_valid) begin
        issue_read_pair(int'(refresh_instrument));
        refresh_ready <= 1'b1;
        @(posedge clk);
        refresh_ready <= 1'b0;
        quiet = 0;
      end else begin
        @(posedge clk);
        if (beats[0].size() == 0 && beats[1].size() == 0 && pub_valid == 2'b00
            && fifo_level[0] == 0 && fifo_level[1] == 0)
          quiet++;
        else
          quiet = 0;
      end
    end
    if (quiet < 400) fail("did not drain");
  endtask

  initial begin
    int marks_before;
    int refreshes_before;
    refresh_ready = 1'b0;
    sweep_active  = 1'b0;
    sweep_start   = 1'b0;
    table_write   = 1'b0;
    table_instrument = '0;
    high_water    = 32'd512;
    tx_in_reset   = '0;
    drain_stop[0] = 1'b0;
    drain_stop[1] = 1'b0;
    for (int i = 0; i < NUM_INSTRUMENTS; i++) begin
      port_table[i] = i[0];
      last_seq[i]   = -1;
      last_port[i]  = -1;
      pending_seq[0][i] = -1;
      pending_seq[1][i] = -1;
    end
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < ACTIVE; i++) begin
        history_length[s][i] = 0;
        for (int p = 0; p < PRICES; p++) book_quantity[s][i][p] = 0;
      end

    cycles(5);
    rst = 1'b0;

    // Reset refresh of every instrument
    phase = 1;
    cycles(600);
    drain(200000);
    if (clears[0] + clears[1] != 2 * NUM_INSTRUMENTS)
      fail($sformatf("%0d CLEAR deltas after reset, expected %0d", clears[0] + clears[1],
                     2 * NUM_INSTRUMENTS));

    // Latency of one update through an idle unit
    begin
      realtime issued;
      int      published_before;
      published_before = published[0] + published[1];
      stall_percent = 0;
      issue_update(0, 1, 77);
      issued = $realtime;
      while (published[0] + published[1] == published_before && $realtime - issued < 2000.0) @(posedge clk);
      $display("update published %0.1f ns after its beat was offered", $realtime - issued);
      if ($realtime - issued > 300.0) fail("idle latency above 30 cycles");
      stall_percent = 30;
      drain(20000);
    end

    // Interleaved traffic
    phase = 2;
    for (int k = 0; k < 3000; k++) merge_step(0, 0);
    drain(200000);

    // Conflation: port 0 stops draining while one instrument is hot
    phase = 3;
    marks_before     = mark_count;
    refreshes_before = refresh_count;
    high_water    = 32'd16;
    drain_stop[0] = 1'b1;
    for (int k = 0; k < 3000; k++) merge_step(2, 70);
    drain_stop[0] = 1'b0;
    for (int k = 0; k < 1000; k++) merge_step(2, 70);
    drain(200000);
    if (mark_count == marks_before) fail("no instrument was marked");
    if (hot_published >= hot_generated)
      fail($sformatf("hot instrument not conflated: %0d published of %0d", hot_published, hot_generated));
    if (refresh_count == refreshes_before) fail("no refresh was sent");
    high_water = 32'd512;

    // Below the high-water mark a full ring still conflates
    marks_before  = mark_count;
    drain_stop[0] = 1'b1;
    for (int k = 0; k < 3000; k++) merge_step(2, 70);
    drain_stop[0] = 1'b0;
    drain(200000);
    if (mark_count == marks_before) fail("full ring was not conflated");

    // Table changes in traffic, with both ports slowed so the old port
    // still holds deltas of the moving instrument
    phase = 4;
    for (int k = 0; k < 2000; k++) begin
      drain_stop[0] = (k % 400) >= 90 && (k % 400) < 250;
      drain_stop[1] = drain_stop[0];
      if (k % 400 == 100) begin
        int instrument;
        instrument = $urandom_range(ACTIVE - 1);
        port_table[instrument] = !port_table[instrument];
        table_instrument <= INSTR_W'(instrument);
        table_write      <= 1'b1;
        @(posedge clk);
        table_write      <= 1'b0;
      end
      merge_step(1, 30);
    end
    drain(200000);

    // Purge sweep in traffic
    phase = 5;
    sweep_start  <= 1'b1;
    sweep_active <= 1'b1;
    @(posedge clk);
    sweep_start  <= 1'b0;
    for (int i = 0; i < NUM_INSTRUMENTS; i++) begin
      issue_purge(i);
      if (i < 64) for (int k = 0; k < 20; k++) merge_step(4, 20);
    end
    for (int k = 0; k < 400; k++) merge_step(4, 20);
    sweep_active <= 1'b0;
    for (int k = 0; k < 400; k++) merge_step(4, 20);
    drain(400000);

    // CLEAR sweep in traffic
    for (int i = 0; i < NUM_INSTRUMENTS; i++) begin
      issue_clear(i);
      if (i < 16) for (int k = 0; k < 10; k++) merge_step(6, 20);
    end
    for (int k = 0; k < 400; k++) merge_step(6, 20);
    drain(400000);

    // Publish reset of port 1 in traffic
    phase = 6;
    for (int k = 0; k < 300; k++) merge_step(5, 20);
    tx_in_reset[1] <= 1'b1;
    for (int k = 0; k < 20; k++) merge_step(5, 20);
    tx_in_reset[1] <= 1'b0;
    for (int k = 0; k < 300; k++) merge_step(5, 20);
    drain(400000);

    // Merge sequence numbers wrap: FENCE ops carry them past 2^16
    while (next_seq < 70000) begin
      int side;
      side = $urandom_range(1);
      beats[side].push_back(empty_beat(OP_FENCE, next_seq++, side, 0, READ_REFRESH));
      if (beats[side].size() > 64) @(posedge clk);
    end
    for (int k = 0; k < 1500; k++) merge_step(7, 20);
    drain(400000);

    // Final books on each instrument's port
    phase = 7;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < NUM_INSTRUMENTS; i++)
        if (pending_seq[p][i] >= 0 && port_table[i] == p[0])
          check_side(p, i, pending_side[p][i], pending_seq[p][i]);
    for (int i = 0; i < NUM_INSTRUMENTS; i++)
      for (int s = 0; s < 2; s++)
        check_side(int'(port_table[i]), i, s, next_seq);

    if (moves == 0) fail("no instrument changed port");
    $display("hot instrument %0d deltas, %0d published; %0d port moves", hot_generated, hot_published, moves);
    $display("ops %0d, published %0d/%0d, clears %0d/%0d, marks %0d, refreshes %0d, negative %0d, host beats %0d",
             next_seq, published[0], published[1], clears[0], clears[1], mark_count, refresh_count,
             negative_count, host_beats);
    if (consumed_next != next_seq) fail($sformatf("%0d ops consumed of %0d", consumed_next, next_seq));
    if (host_beats == 0) fail("no host READ beats");
    if (negative_count == 0) fail("no negative quantity counted");

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: timeout in phase %0d", phase);
    $fatal(1);
  end

endmodule
