// ============================================================================
// merge_tb.sv
// Smoke test of the fair merge and adjust
// ============================================================================

module merge_tb;
  import cda_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5ns clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [NUM_VENUES-1:0] rec_valid;
  logic [NUM_VENUES-1:0] rec_ready;
  feed_record_t          rec [NUM_VENUES];
  logic [NUM_VENUES-1:0] rec_in_reset;
  logic [NUM_VENUES-1:0] venue_accept;
  logic [NUM_VENUES-1:0] venue_wait;
  logic [NUM_VENUES-1:0] venue_out;
  logic                  marker_valid;
  logic [VENUE_W-1:0]    marker_venue;
  feed_kind_e            marker_kind;
  logic                  int_op_valid;
  logic                  int_op_ready;
  engine_op_t            int_op;
  logic                  int_op_lock;
  logic                  int_op_unlock;
  logic                  refresh_valid;
  logic                  refresh_ready;
  logic [INSTR_W-1:0]    refresh_instrument;
  logic                  host_read_valid;
  logic                  host_read_ready;
  logic [INSTR_W-1:0]    host_read_instrument;
  logic                  host_read_side;
  logic                  cost_req;
  logic                  cost_write;
  logic [VENUE_W-1:0]    cost_venue;
  logic [INSTR_W-1:0]    cost_instrument;
  logic                  cost_side;
  logic [COST_W-1:0]     cost_wdata;
  logic                  cost_ack;
  logic [COST_W-1:0]     cost_rdata;
  reg_status_e           cost_status;
  logic [1:0]            op_valid;
  logic [1:0]            op_ready;
  engine_op_t            op;
  logic                  trace_op_valid;
  engine_op_t            trace_op;
  logic [31:0]           trace_record_seq;
  logic [SEQ_W-1:0]      merge_seq_next;
  logic [31:0]           merge_ops;
  logic [31:0]           adjust_range;

  merge_adjust dut (.clk_eng(clk), .rst_eng(rst), .*);

  // ==========================================================================
  // Port and engine models
  // ==========================================================================

  // Fixed arrays hold the port records, because arrays of queues misbehave
  // in Verilator 5.046
  feed_record_t port_store [NUM_VENUES][1024];
  int           port_head [NUM_VENUES];
  int           port_tail [NUM_VENUES];
  engine_op_t   taken [$];
  int           grants [NUM_VENUES];
  int           errors = 0;

  // Heads change only at the falling edge, so the design samples them stable
  logic [NUM_VENUES-1:0] popped;

  initial begin
    rec_valid     = '0;
    rec_in_reset  = '0;
    marker_popped = '0;
    for (int n = 0; n < NUM_VENUES; n++) begin
      last_pop[n]  = 0;
      rec[n]       = '0;
      port_head[n] = 0;
      port_tail[n] = 0;
    end
  end

  // Cycle of the last pop of each port
  int cycle = 0;
  int taken_first = 0;
  int taken_last = 0;
  int last_pop [NUM_VENUES];
  int min_gap_after_marker = 1000;
  logic [NUM_VENUES-1:0] marker_popped;

  always @(posedge clk) begin
    cycle++;
    popped <= rec_valid & rec_ready;
    for (int n = 0; n < NUM_VENUES; n++) begin
      if (rec_valid[n] && rec_ready[n]) begin
        if (marker_popped[n] && cycle - last_pop[n] < min_gap_after_marker)
          min_gap_after_marker = cycle - last_pop[n];
        marker_popped[n] <= rec[n].kind != FEED_LEVEL;
        last_pop[n]      <= cycle;
      end
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < NUM_VENUES; n++) begin
      if (popped[n]) begin
        port_head[n]++;
        grants[n]++;
      end
      if (rec_in_reset[n]) port_head[n] = port_tail[n];
      rec_valid[n] = port_head[n] != port_tail[n];
      rec[n]       = rec_valid[n] ? port_store[n][port_head[n] % 1024] : '0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (op_valid[s] && op_ready[s]) begin
        if (op.side != s[0]) begin
          $display("FAIL: op for side %0d offered to engine %0d", op.side, s);
          errors++;
        end
        taken.push_back(op);
        if (taken.size() == 1)   taken_first = cycle;
        if (taken.size() == 240) taken_last  = cycle;
      end
    end
  end

  // Engine model: one op in a 6-cycle loop and one held in the input
  // register, ready only while that register is empty
  bit         engine_model = 0;
  logic [1:0] engine_took;
  logic [1:0] engine_held;
  int         engine_left [2];

  always @(posedge clk) engine_took <= op_valid & op_ready;

  always @(negedge clk) begin
    if (!engine_model) begin
      engine_held    = '0;
      engine_left[0] = 0;
      engine_left[1] = 0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (engine_left[s] > 0) engine_left[s]--;
        if (engine_held[s] && engine_left[s] == 0) begin
          engine_held[s] = 1'b0;
          engine_left[s] = 6;
        end
        if (engine_took[s]) engine_held[s] = 1'b1;
        op_ready[s] = !engine_held[s];
      end
    end
  end

  // Longest run of cycles in which records waited at the ports, both engines
  // could take an op and no port record was taken
  bit rate_watch = 0;
  int rate_idle = 0;
  int rate_idle_worst = 0;

  always @(posedge clk) begin
    if (rate_watch) begin
      if (pending(0) + pending(1) + pending(2) + pending(3) + pending(4) + pending(5) != 0
          && op_ready == 2'b11 && (rec_valid & rec_ready) == '0) begin
        rate_idle++;
        if (rate_idle > rate_idle_worst) rate_idle_worst = rate_idle;
      end else begin
        rate_idle = 0;
      end
    end
  end

  function automatic feed_record_t level(int venue, int side, int instrument,
                                         int price, int number);
    feed_record_t r;
    r            = '0;
    r.kind       = FEED_LEVEL;
    r.side       = side[0];
    r.instrument = INSTR_W'(instrument);
    r.raw_price  = price;
    r.new_qty    = QTY_W'(venue + 1);
    r.record_seq = number;
    return r;
  endfunction

  task automatic push(int port, feed_record_t r);
    port_store[port][port_tail[port] % 1024] = r;
    port_tail[port]++;
  endtask

  // The FIFO read side of a port in reset shows empty and loses its records
  task automatic read_reset(int port, int cycles);
    rec_in_reset[port] = 1'b1;
    port_head[port]    = port_tail[port];
    rec_valid[port]    = 1'b0;
    repeat (cycles) @(negedge clk);
    rec_in_reset[port] = 1'b0;
  endtask

  function automatic int pending(int port);
    return port_tail[port] - port_head[port];
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic wait_idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic cost_access(bit write, int venue, int instrument, bit side,
                             int value, output reg_status_e status, output int data);
    @(negedge clk);
    cost_req        = 1'b1;
    cost_write      = write;
    cost_venue      = VENUE_W'(venue);
    cost_instrument = INSTR_W'(instrument);
    cost_side       = side;
    cost_wdata      = COST_W'(value);
    @(negedge clk);
    cost_req = 1'b0;
    while (!cost_ack) @(negedge clk);
    status = cost_status;
    data   = int'($signed(cost_rdata));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    reg_status_e status;
    int          data;
    int          ops_before;
    int          range_before;
    int          seq_before;
    int          stall_passed;

    venue_accept         = '1;
    venue_wait           = '0;
    venue_out            = '0;
    int_op_valid         = 1'b0;
    int_op               = '0;
    int_op_lock          = 1'b0;
    int_op_unlock        = 1'b0;
    refresh_valid        = 1'b0;
    refresh_instrument   = '0;
    host_read_valid      = 1'b0;
    host_read_instrument = '0;
    host_read_side       = 1'b0;
    cost_req             = 1'b0;
    cost_write           = 1'b0;
    cost_venue           = '0;
    cost_instrument      = '0;
    cost_side            = 1'b0;
    cost_wdata           = '0;
    op_ready             = 2'b11;
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // Fairness
    for (int i = 0; i < 600; i++) push(0, level(0, i % 2, 1, 100, i));
    for (int n = 1; n < NUM_VENUES; n++)
      for (int i = 0; i < 40; i++) push(n, level(n, i % 2, 2, 100, i));
    for (int n = 0; n < NUM_VENUES; n++) grants[n] = 0;
    wait (pending(1) == 0 && pending(2) == 0 && pending(3) == 0
          && pending(4) == 0 && pending(5) == 0);
    check(grants[0] <= 41, $sformatf("flooding port took %0d grants against 40", grants[0]));
    wait (pending(0) == 0);
    wait_idle(10);
    check(taken.size() == 800, $sformatf("fairness run delivered %0d ops of 800", taken.size()));
    check(taken_last - taken_first < 240 + 8,
          $sformatf("240 ops from six ports took %0d cycles", taken_last - taken_first + 1));
    begin
      engine_op_t sorted [$];
      sorted = taken;
      sorted.sort() with (item.merge_seq);
      for (int i = 1; i < sorted.size(); i++)
        check(sorted[i].merge_seq == sorted[i-1].merge_seq + 1'b1, "sequence numbers not consecutive");
    end

    // Internal sources and the port share
    taken = {};
    op_ready = 2'b00;
    @(negedge clk);
    for (int n = 0; n < NUM_VENUES; n++) push(n, level(n, 0, 7, 100, 1000 + n));
    int_op_valid         = 1'b1;
    int_op               = '0;
    int_op.kind          = OP_FENCE;
    int_op.side          = 1'b0;
    int_op_lock          = 1'b1;
    refresh_valid        = 1'b1;
    refresh_instrument   = 9'd33;
    host_read_valid      = 1'b1;
    host_read_instrument = 9'd44;
    host_read_side       = 1'b1;
    #1ns;
    while (!int_op_ready) begin @(negedge clk); #1ns; end
    @(negedge clk);
    int_op.side = 1'b1;
    int_op_lock = 1'b0;
    op_ready    = 2'b11;
    #1ns;
    while (!int_op_ready) begin @(negedge clk); #1ns; end
    @(negedge clk) int_op_valid = 1'b0;
    fork
      begin
        #1ns;
        while (!refresh_ready) begin @(negedge clk); #1ns; end
        @(negedge clk) refresh_valid = 1'b0;
      end
      begin
        #1ns;
        while (!host_read_ready) begin @(negedge clk); #1ns; end
        @(negedge clk) host_read_valid = 1'b0;
      end
    join
    wait_idle(30);
    check(taken.size() == 11, $sformatf("priority run delivered %0d ops of 11", taken.size()));
    if (taken.size() == 11) begin
      engine_op_t sorted [$];
      sorted = taken;
      sorted.sort() with (item.merge_seq);
      check(sorted[0].kind == OP_FENCE && sorted[1].kind == OP_FENCE
            && sorted[1].merge_seq == sorted[0].merge_seq + 1'b1, "FENCE pair not first or split");
      for (int i = 2; i < 6; i++)
        check(sorted[i].kind == OP_UPDATE, "four port records not next after the FENCE pair");
      check(sorted[6].kind == OP_READ && sorted[6].origin == READ_REFRESH && !sorted[6].side
            && sorted[7].kind == OP_READ && sorted[7].origin == READ_REFRESH && sorted[7].side,
            "refresh pair not after four port records");
      check(sorted[8].kind == OP_UPDATE && sorted[9].kind == OP_UPDATE,
            "last port records not after the refresh pair");
      check(sorted[10].kind == OP_READ && sorted[10].origin == READ_HOST,
            "host READ not after the ports emptied");
    end

    // A lock left open by an aborted group holds the ports until int_op_unlock
    taken = {};
    @(negedge clk);
    int_op_valid = 1'b1;
    int_op       = '0;
    int_op.kind  = OP_FENCE;
    int_op_lock  = 1'b1;
    #1ns;
    while (!int_op_ready) begin @(negedge clk); #1ns; end
    @(negedge clk);
    int_op_valid = 1'b0;
    int_op_lock  = 1'b0;
    push(0, level(0, 0, 9, 100, 4000));
    repeat (40) @(posedge clk);
    check(taken.size() == 1, "port record passed an open internal lock");
    @(negedge clk) int_op_unlock = 1'b1;
    @(negedge clk) int_op_unlock = 1'b0;
    wait_idle(30);
    check(taken.size() == 2 && taken[$].kind == OP_UPDATE, "int_op_unlock did not release the lock");

    // Ports against a refresh flood
    taken = {};
    for (int n = 0; n < NUM_VENUES; n++)
      for (int i = 0; i < 60; i++) push(n, level(n, i % 2, 11, 100, 7000 + i));
    @(negedge clk);
    refresh_valid      = 1'b1;
    refresh_instrument = 9'd55;
    while (pending(0) + pending(1) + pending(2) + pending(3) + pending(4) + pending(5) != 0)
      @(negedge clk);
    #1ns;
    while (!refresh_ready) begin @(negedge clk); #1ns; end
    @(negedge clk) refresh_valid = 1'b0;
    wait_idle(30);
    begin
      int reads;
      int updates;
      reads   = 0;
      updates = 0;
      foreach (taken[i]) begin
        if (taken[i].kind == OP_READ)   reads++;
        if (taken[i].kind == OP_UPDATE) updates++;
      end
      check(updates == 360, $sformatf("flood run delivered %0d port records of 360", updates));
      check(reads >= 160 && reads <= 184,
            $sformatf("%0d refresh READs beside 360 port records, expected 180", reads));
    end

    // Engine stall on one side. Two ports send bids, so that choices for the
    // stalled side can fall in consecutive cycles.
    taken = {};
    op_ready = 2'b10;
    for (int n = 0; n < NUM_VENUES; n++) grants[n] = 0;
    for (int i = 0; i < 15; i++) push(0, level(0, 0, 3, 100 + i, 2000 + i));
    for (int i = 0; i < 15; i++) push(2, level(2, 0, 3, 200 + i, 2100 + i));
    wait_idle(40);
    for (int i = 0; i < 20; i++) push(1, level(1, 1, 3, 100, 3000 + i));
    wait_idle(60);
    check(pending(1) == 0, "ask records blocked by a stalled bid engine");
    check(pending(0) + pending(2) >= 12,
          $sformatf("%0d bid records passed a stalled bid engine", 30 - pending(0) - pending(2)));
    op_ready = 2'b11;
    wait_idle(60);
    check(taken.size() == 50, $sformatf("stall run delivered %0d ops of 50", taken.size()));
    begin
      int next [2];
      next = '{100, 200};
      foreach (taken[i]) begin
        if (!taken[i].side) begin
          int k;
          k = taken[i].venue == 3'd0 ? 0 : 1;
          check(taken[i].price == 28'(next[k]), "bid op lost, repeated or out of order after a stall");
          next[k]++;
        end
      end
      check(next[0] == 115 && next[1] == 215, "bid ops missing after a stall");
    end

    // Engine that stops with its op on the bus
    taken = {};
    for (int i = 0; i < 20; i++) push(0, level(0, 0, 4, 100, 2100 + i));
    for (int i = 0; i < 20; i++) push(1, level(1, 1, 4, 100, 3100 + i));
    @(negedge clk);
    while (!op_valid[0]) @(negedge clk);
    op_ready[0] = 1'b0;
    wait_idle(80);
    check(pending(1) == 0, "ask records blocked by a bid op offered to a stalled engine");
    op_ready = 2'b11;
    wait_idle(60);
    check(taken.size() == 40, $sformatf("withdrawal run delivered %0d ops of 40", taken.size()));

    // Take rate against two engine models. Three ports send four bids and
    // then four asks each, so a merge that stops at the busy bid side leaves
    // the ask engine idle behind them.
    taken = {};
    @(negedge clk);
    engine_model = 1;
    @(negedge clk);
    rate_idle_worst = 0;
    rate_watch      = 1;
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < 4; i++) push(n, level(n, 0, 20 + n, 100 + i, 8000 + i));
      for (int i = 4; i < 8; i++) push(n, level(n, 1, 20 + n, 100 + i, 8000 + i));
    end
    while (pending(0) + pending(1) + pending(2) + pending(3) + pending(4) + pending(5) != 0)
      @(negedge clk);
    rate_watch = 0;
    check(rate_idle_worst <= 1,
          $sformatf("no record taken for %0d cycles while records waited and both engines were ready",
                    rate_idle_worst));
    wait_idle(200);
    check(taken.size() == 24, $sformatf("rate run delivered %0d ops of 24", taken.size()));
    engine_model = 0;
    @(negedge clk);
    op_ready = 2'b11;

    // Cost write refusal and readback
    cost_access(1'b1, 2, 5, 1'b0, 77, status, data);
    check(status == STATUS_STATE, "cost write to a LIVE venue not refused");
    venue_accept[2] = 1'b0;
    venue_out[2]    = 1'b1;
    cost_access(1'b1, 2, 5, 1'b0, 60, status, data);
    check(status == STATUS_OK, "cost write to an OUT venue refused");
    cost_access(1'b0, 2, 5, 1'b0, 0, status, data);
    check(status == STATUS_OK && data == 60, $sformatf("cost readback %0d, expected 60", data));
    cost_access(1'b0, 2, 5, 1'b1, 0, status, data);
    check(data == 0, "ask cost disturbed by a bid write");
    venue_out[2]  = 1'b0;
    venue_wait[2] = 1'b1;
    cost_access(1'b1, 2, 5, 1'b1, -20, status, data);
    check(status == STATUS_OK, "cost write to a WAIT_SNAPSHOT venue refused");
    venue_wait[2]   = 1'b0;
    venue_accept[2] = 1'b1;

    // Adjust and range drop
    taken = {};
    ops_before   = merge_ops;
    range_before = adjust_range;
    seq_before   = merge_seq_next;
    push(2, level(2, 0, 5, 100, 4000));
    push(2, level(2, 0, 5, 59, 4001));
    push(2, level(2, 1, 5, 19, 4002));
    push(2, level(2, 1, 5, 20, 4003));
    push(2, level(2, 1, 5, 32'h1000_0013, 4004));
    push(2, level(2, 1, 5, -5, 4005));
    wait_idle(30);
    check(adjust_range - range_before == 3,
          $sformatf("%0d range drops, expected 3", adjust_range - range_before));
    check(merge_ops - ops_before == 3, "dropped record took an op");
    check(merge_seq_next - SEQ_W'(seq_before) == 3, "dropped record took a sequence number");
    if (taken.size() == 3) begin
      check(taken[0].price == 40, $sformatf("bid adjust gave %0d, expected 40", taken[0].price));
      check(taken[1].price == 0, $sformatf("ask adjust gave %0d, expected 0", taken[1].price));
      check(taken[2].price == 28'hFFF_FFFF, "ask adjust at the top of the range");
    end else begin
      check(1'b0, $sformatf("range run delivered %0d ops of 3", taken.size()));
    end

    // Markers in FIFO order, with the venue state given time to settle
    taken = {};
    begin
      feed_record_t marker;
      feed_kind_e   seen [$];
      marker = '0;
      push(4, level(4, 0, 9, 100, 5000));
      marker.kind = FEED_GAP;
      push(4, marker);
      push(4, level(4, 0, 9, 101, 5001));
      marker.kind = FEED_SNAP_BEGIN;
      push(4, marker);
      marker.kind = FEED_SNAP_END;
      push(4, marker);
      push(4, level(4, 1, 9, 102, 5002));
      for (int i = 0; i < 40; i++) begin
        @(negedge clk);
        if (marker_valid) begin
          check(marker_venue == 3'd4, "marker venue");
          seen.push_back(marker_kind);
        end
      end
      check(seen.size() == 3 && seen[0] == FEED_GAP && seen[1] == FEED_SNAP_BEGIN
            && seen[2] == FEED_SNAP_END, "markers out of order or missing");
      check(min_gap_after_marker >= 4,
            $sformatf("port popped %0d cycles after its marker", min_gap_after_marker));
      check(taken.size() == 3, "records around markers lost");
    end

    // Ask records that pass two stalled engines from one port
    taken = {};
    op_ready = 2'b00;
    for (int i = 0; i < 30; i++) push(5, level(5, 1, 12, 100, 8800 + i));
    wait_idle(40);
    stall_passed = 30 - pending(5);
    op_ready = 2'b11;
    wait_idle(60);

    // Read-side reset of a port in the cycle its record is taken
    taken = {};
    push(5, level(5, 1, 12, 100, 9000));
    push(5, level(5, 1, 12, 101, 9001));
    push(5, level(5, 1, 12, 102, 9002));
    @(negedge clk);
    while (!popped[5]) @(negedge clk);
    @(negedge clk);
    while (!rec_ready[5]) @(negedge clk);
    read_reset(5, 3);
    push(5, level(5, 1, 12, 103, 9003));
    wait_idle(30);
    check(taken.size() == 1 && taken[0].price == 103,
          $sformatf("read-side reset at the take: %0d ops, first price %0d", taken.size(),
                    taken.size() != 0 ? int'(taken[0].price) : -1));

    // Read-side reset of a port whose record waits in the buffer. A credit
    // kept by the cancelled take above would let one record fewer through.
    taken = {};
    op_ready = 2'b00;
    for (int i = 0; i < 30; i++) push(5, level(5, 1, 13, 200 + i, 9100 + i));
    wait_idle(40);
    begin
      int passed;
      passed = 30 - pending(5);
      check(passed == stall_passed,
            $sformatf("%0d ask records passed stalled engines, %0d before a cancelled take", passed,
                      stall_passed));
      read_reset(5, 2);
      op_ready = 2'b11;
      wait_idle(40);
      check(taken.size() == passed - 1,
            $sformatf("read-side reset with a full buffer: %0d ops of %0d", taken.size(), passed - 1));
      foreach (taken[i])
        check(taken[i].price < 28'(200 + passed - 1), "buffered record taken after its port was reset");
    end

    // Read-side reset of a port that has just given a marker
    taken = {};
    begin
      feed_record_t marker;
      int           markers;
      marker      = '0;
      marker.kind = FEED_SNAP_END;
      markers     = 0;
      push(5, marker);
      push(5, level(5, 1, 14, 300, 9400));
      @(negedge clk);
      while (!popped[5]) @(negedge clk);
      fork
        read_reset(5, 2);
        repeat (20) begin
          @(negedge clk);
          if (marker_valid) markers++;
        end
      join
      check(markers == 0, "marker taken after its port was reset");
      push(5, level(5, 1, 14, 301, 9401));
      wait_idle(30);
      check(taken.size() == 1 && taken[0].price == 301,
            $sformatf("port after a read-side reset: %0d ops", taken.size()));
    end

    // Records of a venue not accepted are dropped
    taken = {};
    venue_accept[4] = 1'b0;
    push(4, level(4, 0, 9, 100, 6000));
    wait_idle(20);
    check(pending(4) == 0 && taken.size() == 0, "record of a venue not accepted reached an engine");

    if (errors != 0) $fatal(1, "merge_tb: %0d failures", errors);
    $display("merge_tb: PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "merge_tb: timeout");
  end

endmodule
