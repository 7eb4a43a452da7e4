// ============================================================================
// eng_tb.sv
// Smoke test of the engine registers with the merge attached
// ============================================================================

module eng_tb;
  import cda_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5ns clk = ~clk;

  // ==========================================================================
  // Engine registers and merge
  // ==========================================================================

  logic                       reg_req = 1'b0;
  logic                       reg_write = 1'b0;
  logic [15:0]                reg_addr = '0;
  logic [31:0]                reg_wdata = '0;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;
  reg_status_e                reg_status;
  logic [3*NUM_VENUES-1:0]    venue_state;
  logic [NUM_VENUES-1:0]      venue_fault_event = '0;
  logic [NUM_VENUES-1:0]      snapshot_ignored_event = '0;
  logic [NUM_VENUES-1:0]      port_fault = 6'b000100;
  logic                       host_read_valid;
  logic                       host_read_ready;
  logic [INSTR_W-1:0]         host_read_instrument;
  logic                       host_read_side;
  logic                       host_beat_valid = 1'b0;
  completion_t                host_beat = '0;
  logic [31:0]                high_water;
  logic [NUM_INSTRUMENTS-1:0] port_table;
  logic                       port_table_write;
  logic [INSTR_W-1:0]         port_table_instrument;
  logic                       cost_req;
  logic                       cost_write;
  logic [VENUE_W-1:0]         cost_venue;
  logic [INSTR_W-1:0]         cost_instrument;
  logic                       cost_side;
  logic [COST_W-1:0]          cost_wdata;
  logic                       cost_ack;
  logic [COST_W-1:0]          cost_rdata;
  reg_status_e                cost_status;
  logic [SEQ_W-1:0]           merge_seq_next;
  logic [31:0]                merge_ops;
  logic [31:0]                adjust_range;

  eng_regs registers (
    .clk_eng                (clk),
    .rst_eng                (rst),
    .depth_drop_bid         (32'd5),
    .depth_drop_ask         (32'd7),
    .correct_stale_bid      (32'd1),
    .correct_stale_ask      (32'd2),
    .correct_unsure_bid     (32'd10),
    .correct_unsure_ask     (32'd20),
    .delta_negative         (32'd3),
    .delta_marks            (32'd4),
    .delta_refreshes        (32'd6),
    .purge_sweeps           (32'd8),
    .snapshot_ignored_count (32'd9),
    .*
  );

  logic [NUM_VENUES-1:0] rec_valid = '0;
  logic [NUM_VENUES-1:0] rec_ready;
  feed_record_t          rec [NUM_VENUES];
  logic [NUM_VENUES-1:0] rec_in_reset = '0;
  logic [1:0]            op_valid;
  engine_op_t            op;
  logic [NUM_VENUES-1:0] venue_accept;
  logic [NUM_VENUES-1:0] venue_wait;
  logic [NUM_VENUES-1:0] venue_out;

  always_comb begin
    for (int v = 0; v < NUM_VENUES; v++) begin
      rec[v]          = '0;
      venue_accept[v] = venue_state[3*v +: 3] inside {VENUE_SNAPSHOT, VENUE_LIVE};
      venue_wait[v]   = venue_state[3*v +: 3] == VENUE_WAIT_SNAPSHOT;
      venue_out[v]    = venue_state[3*v +: 3] == VENUE_OUT;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  merge_adjust merge (
    .clk_eng            (clk),
    .rst_eng            (rst),
    .marker_valid       (),
    .marker_venue       (),
    .marker_kind        (),
    .int_op_valid       (1'b0),
    .int_op_ready       (),
    .int_op             ('0),
    .int_op_lock        (1'b0),
    .int_op_unlock      (1'b0),
    .refresh_valid      (1'b0),
    .refresh_ready      (),
    .refresh_instrument ('0),
    .op_ready           (2'b11),
    .trace_op_valid     (),
    .trace_op           (),
    .trace_record_seq   (),
    .*
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data,
                        output reg_status_e status, output logic [31:0] value);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    while (!reg_ack) @(negedge clk);
    status = reg_status;
    value  = reg_rdata;
  endtask

  function automatic logic [15:0] cost_address(int venue, int instrument, int side);
    return 16'(16'h4000 + 16'h400 * venue + 2 * instrument + side);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    reg_status_e status;
    logic [31:0] value;
    engine_op_t  read_op;

    venue_state = {3'(VENUE_LIVE), 3'(VENUE_OUT), 3'(VENUE_WAIT_SNAPSHOT),
                   3'(VENUE_DRAIN), 3'(VENUE_OUT), 3'(VENUE_LIVE)};
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // Cost tables through the register map
    access(1'b1, cost_address(0, 17, 1), 32'h3FFF0, status, value);
    check(status == STATUS_STATE, "cost write to a LIVE venue not refused");
    access(1'b1, cost_address(2, 17, 1), 32'h1, status, value);
    check(status == STATUS_STATE, "cost write to a DRAIN venue not refused");
    access(1'b1, cost_address(1, 17, 1), 32'h3FFF0, status, value);
    check(status == STATUS_OK, "cost write to an OUT venue refused");
    access(1'b1, cost_address(3, 511, 0), 32'h123, status, value);
    check(status == STATUS_OK, "cost write to a WAIT_SNAPSHOT venue refused");
    access(1'b0, cost_address(1, 17, 1), 0, status, value);
    check(status == STATUS_OK && value == 32'hFFFF_FFF0, $sformatf("cost readback %08x", value));
    access(1'b0, cost_address(1, 17, 0), 0, status, value);
    check(value == 0, "bid cost disturbed by an ask write");
    access(1'b0, cost_address(3, 511, 0), 0, status, value);
    check(value == 32'h123, $sformatf("cost readback at the last instrument %08x", value));
    access(1'b0, cost_address(0, 17, 1), 0, status, value);
    check(status == STATUS_OK, "cost read of a LIVE venue refused");

    // Port table
    check(port_table[4] == 1'b0 && port_table[5] == 1'b1, "port table reset split");
    fork
      access(1'b1, 16'h3000 + 16'd300, 32'h1, status, value);
      begin
        @(posedge port_table_write);
        check(port_table_instrument == 9'd300, "port table write pulse instrument");
      end
    join
    check(port_table[300] == 1'b1, "port table bit not written");
    access(1'b0, 16'h3000 + 16'd300, 0, status, value);
    check(value == 1, "port table readback");

    // Host READ
    access(1'b1, 16'h2002, {22'd0, 1'b1, 9'd77}, status, value);
    check(status == STATUS_OK, "HOST_READ refused");
    read_op = '0;
    for (int i = 0; i < 20 && read_op.kind != OP_READ; i++) begin
      @(negedge clk);
      if (op_valid[1]) read_op = op;
    end
    check(read_op.kind == OP_READ && read_op.origin == READ_HOST && read_op.instrument == 77
          && read_op.side, "HOST_READ op not issued");
    access(1'b1, 16'h2002, 32'd5, status, value);
    check(status == STATUS_STATE, "HOST_READ while busy not refused");
    access(1'b0, 16'h2003, 0, status, value);
    check(value[0] == 1'b1, "HOST_READ_STATUS not busy");
    for (int k = 0; k < TOP_LEVELS; k++) begin
      @(negedge clk);
      host_beat_valid       = 1'b1;
      host_beat             = '0;
      host_beat.kind        = OP_READ;
      host_beat.merge_seq   = read_op.merge_seq;
      host_beat.origin      = READ_HOST;
      host_beat.last        = k == TOP_LEVELS - 1;
      host_beat.level_valid = k < 7;
      host_beat.price       = PRICE_W'(1000 - k);
      host_beat.quantity    = -32'sd1 - k;
      host_beat.map         = 6'(k);
    end
    @(negedge clk) host_beat_valid = 1'b0;
    access(1'b0, 16'h2003, 0, status, value);
    check(value == {read_op.merge_seq, 16'd0}, $sformatf("HOST_READ_STATUS %08x", value));
    access(1'b0, 16'h2010 + 3 * 6, 0, status, value);
    check(value == 32'h8000_0000 + 994, $sformatf("rank 6 price %08x", value));
    access(1'b0, 16'h2011 + 3 * 9, 0, status, value);
    check(value == 32'hFFFF_FFF6, $sformatf("rank 9 quantity %08x", value));
    access(1'b0, 16'h2012 + 3 * 8, 0, status, value);
    check(value == 8, "rank 8 map");
    access(1'b0, 16'h2010 + 3 * 7, 0, status, value);
    check(value[31] == 1'b0, "rank 7 valid");

    // Venue state and status
    access(1'b0, 16'h2000, 0, status, value);
    check(value == 32'(venue_state), "VENUE_STATE");
    @(negedge clk) venue_fault_event = 6'b100001;
    @(negedge clk) venue_fault_event = '0;
    snapshot_ignored_event = 6'b000010;
    @(negedge clk) snapshot_ignored_event = '0;
    access(1'b0, 16'h2001, 0, status, value);
    check(value == 32'h0004_0221, $sformatf("VENUE_STATUS %08x", value));
    access(1'b1, 16'h2001, 32'h0000_0201, status, value);
    access(1'b0, 16'h2001, 0, status, value);
    check(value == 32'h0004_0020, $sformatf("VENUE_STATUS after clear %08x", value));

    // Plain registers and counters
    access(1'b0, 16'h2004, 0, status, value);
    check(value == 40, "HIGH_WATER reset value");
    access(1'b1, 16'h2004, 32'd900, status, value);
    check(high_water == 900, "HIGH_WATER write");
    access(1'b0, 16'h2005, 0, status, value);
    check(value == 32'(merge_seq_next), "MERGE_SEQ");
    access(1'b0, 16'h2041, 0, status, value);
    check(value == 12, "engine_depth_drop sums both sides");
    access(1'b0, 16'h2047, 0, status, value);
    check(value == 9, "venue_snapshot_ignored");
    access(1'b0, 16'h2049, 0, status, value);
    check(value == 30, "engine_correct_unsure sums both sides");

    // Writes to read-only registers
    access(1'b1, 16'h2000, 32'h0, status, value);
    check(status == STATUS_ADDRESS, "VENUE_STATE write not refused");
    access(1'b1, 16'h2003, 32'h0, status, value);
    check(status == STATUS_ADDRESS, "HOST_READ_STATUS write not refused");
    access(1'b1, 16'h2005, 32'h0, status, value);
    check(status == STATUS_ADDRESS, "MERGE_SEQ write not refused");
    access(1'b1, 16'h2011, 32'h0, status, value);
    check(status == STATUS_ADDRESS, "HOST_READ_QUANTITY write not refused");
    access(1'b1, 16'h2048, 32'h0, status, value);
    check(status == STATUS_ADDRESS, "merge_ops write not refused");
    access(1'b1, 16'h2004, 32'd41, status, value);
    check(status == STATUS_OK && high_water == 41, "HIGH_WATER write refused");

    access(1'b0, 16'h204A, 0, status, value);
    check(status == STATUS_ADDRESS, "offset after the counters");
    access(1'b0, 16'h3200, 0, status, value);
    check(status == STATUS_ADDRESS, "address after the port table");

    if (errors != 0) $fatal(1, "eng_tb: %0d failures", errors);
    $display("eng_tb: PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "eng_tb: timeout");
  end

endmodule
