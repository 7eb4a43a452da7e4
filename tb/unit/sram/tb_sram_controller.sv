// ============================================================================
// tb_sram_controller.sv
// SRAM controller smoke test against a behavioural SRAM
// ============================================================================

`timescale 1ns/1ps

module tb_sram_controller;
  import cda_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_eng          = 0;
  logic clk_sram         = 0;
  logic clk_sram_forward = 0;
  logic rst_eng          = 1;
  logic rst_sram         = 1;

  always #5.333 clk_eng = !clk_eng;
  always #4     clk_sram = !clk_sram;

  // The forwarded clock lags by 3 ns, which is what a read latency of 4 assumes
  always @(clk_sram) clk_sram_forward <= #3 clk_sram;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [2:0]    sreq_valid = '0;
  logic [2:0]    sreq_ready;
  sram_request_t sreq [3];
  logic          sret_valid;
  sram_return_t  sret;
  logic          sram_idle;
  logic          in_reset;

  logic [19:0]   bus_address;
  logic          bus_select;
  logic          bus_write;
  logic [35:0]   bus_write_data;
  logic          bus_drive;
  logic [35:0]   bus_read_data;

  logic          reg_req   = 0;
  logic          reg_write = 0;
  logic [7:0]    reg_addr  = 0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  reg_status_e   reg_status;

  wire  [35:0]   sram_dq;
  logic          sram_clk;
  logic          sram_clk_fb;
  logic [19:0]   sram_a;
  logic          sram_adv_ld;
  logic          sram_we_n;
  logic          sram_cke_n;
  logic          sram_oe_n;
  logic          sram_ce1_n;
  logic          sram_ce2;
  logic          sram_ce3_n;
  logic [3:0]    sram_bw_n;

  sram_controller #(.ZERO_ADDR_WIDTH(10)) dut (
    .clk_sram, .rst_sram, .clk_eng, .rst_eng,
    .sreq_valid, .sreq_ready, .sreq,
    .sret_valid, .sret_ready (1'b1), .sret, .sram_idle, .in_reset,
    .bus_address, .bus_select, .bus_write, .bus_write_data, .bus_drive, .bus_read_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata (32'b0), .reg_ack, .reg_rdata, .reg_status
  );

  sram_io pins (
    .clk_sram, .clk_sram_forward, .rst_sram,
    .bus_address, .bus_select, .bus_write, .bus_write_data, .bus_drive, .bus_read_data,
    .sram_clk, .sram_clk_fb_out (sram_clk_fb), .sram_clk_fb_in (sram_clk_fb),
    .sram_a, .sram_dq, .sram_adv_ld, .sram_we_n, .sram_cke_n, .sram_oe_n,
    .sram_ce1_n, .sram_ce2, .sram_ce3_n, .sram_bw_n
  );

  sram_model memory (
    .sram_clk, .sram_a, .sram_dq, .sram_adv_ld, .sram_we_n, .sram_cke_n, .sram_oe_n,
    .sram_ce1_n, .sram_ce2, .sram_ce3_n, .sram_bw_n
  );

  // ==========================================================================
  // Requests
  // ==========================================================================

  int errors = 0;

  // Epoch and stamp only pass through, so any value that differs per ladder
  // and slot will do
  function automatic logic [EPOCH_W-1:0] epoch_of(int instrument, int slot);
    return EPOCH_W'(3 * slot + instrument + 1);
  endfunction

  function automatic logic [STAMP_W-1:0] stamp_of(int instrument, int slot);
    return STAMP_W'(1000 * instrument + 37 * slot + 5);
  endfunction

  function automatic sram_request_t update(int venue, int instrument, int side, int slot,
                                           bit bit_set, int old_qty, int new_qty);
    sram_request_t r;
    r            = '0;
    r.kind       = SREQ_UPDATE;
    r.venue      = VENUE_W'(venue);
    r.instrument = INSTR_W'(instrument);
    r.side       = side[0];
    r.slot       = SLOT_W'(slot);
    r.generation = GEN_W'(slot);
    r.epoch      = epoch_of(instrument, slot);
    r.stamp      = stamp_of(instrument, slot);
    r.bit_set    = bit_set;
    r.old_qty    = QTY_W'(old_qty);
    r.new_qty    = QTY_W'(new_qty);
    return r;
  endfunction

  function automatic sram_request_t fence(int venue, int side, int tag);
    sram_request_t r;
    r            = '0;
    r.kind       = SREQ_FENCE;
    r.venue      = VENUE_W'(venue);
    r.side       = side[0];
    r.instrument = INSTR_W'(tag);
    return r;
  endfunction

  function automatic sram_request_t purge(int venue, int instrument, int side, int buffer);
    sram_request_t r;
    r              = '0;
    r.kind         = SREQ_PURGE;
    r.venue        = VENUE_W'(venue);
    r.instrument   = INSTR_W'(instrument);
    r.side         = side[0];
    r.purge_buffer = buffer[0];
    return r;
  endfunction

  // Inputs change on the falling edge, away from every sampling edge
  task automatic send(int source, sram_request_t r);
    @(negedge clk_eng);
    sreq[source]       = r;
    sreq_valid[source] = 1'b1;
    @(posedge clk_eng);
    while (!sreq_ready[source]) @(posedge clk_eng);
    @(negedge clk_eng);
    sreq_valid[source] = 1'b0;
  endtask

  // ==========================================================================
  // Expected return stream
  // ==========================================================================

  sram_return_t expected [$];

  function automatic void expect_correct(int venue, int instrument, int side, int slot, int amount);
    sram_return_t x;
    x            = '0;
    x.kind       = SRET_CORRECT;
    x.venue      = VENUE_W'(venue);
    x.instrument = INSTR_W'(instrument);
    x.side       = side[0];
    x.slot       = SLOT_W'(slot);
    x.generation = GEN_W'(slot);
    x.epoch      = epoch_of(instrument, slot);
    x.stamp      = stamp_of(instrument, slot);
    x.amount     = (QTY_W + 1)'(amount);
    expected.push_back(x);
  endfunction

  function automatic void expect_fence(int venue, int side, int tag);
    sram_return_t x;
    x            = '0;
    x.kind       = SRET_FENCE_DONE;
    x.venue      = VENUE_W'(venue);
    x.side       = side[0];
    x.instrument = INSTR_W'(tag);
    expected.push_back(x);
  endfunction

  function automatic void expect_word(int venue, int instrument, int side, int buffer, int slot, int value);
    sram_return_t x;
    x              = '0;
    x.kind         = SRET_PURGE_WORD;
    x.venue        = VENUE_W'(venue);
    x.instrument   = INSTR_W'(instrument);
    x.side         = side[0];
    x.slot         = SLOT_W'(slot);
    x.amount       = (QTY_W + 1)'(value);
    x.purge_buffer = buffer[0];
    x.last         = slot == NUM_SLOTS - 1;
    expected.push_back(x);
  endfunction

  function automatic void expect_uncorrectable(int venue, int instrument, int side, int slot);
    sram_return_t x;
    x            = '0;
    x.kind       = SRET_UNCORRECTABLE;
    x.venue      = VENUE_W'(venue);
    x.instrument = INSTR_W'(instrument);
    x.side       = side[0];
    x.slot       = SLOT_W'(slot);
    x.generation = GEN_W'(slot);
    expected.push_back(x);
  endfunction

  // Fields that do not apply to a kind are not compared
  function automatic bit same(sram_return_t got, sram_return_t want);
    if (got.kind != want.kind || got.venue != want.venue || got.side != want.side) return 0;
    case (want.kind)
      SRET_FENCE_DONE: return got.instrument == want.instrument;
      SRET_CORRECT:    return got.instrument == want.instrument && got.slot == want.slot
                              && got.generation == want.generation && got.epoch == want.epoch
                              && got.stamp == want.stamp && got.amount == want.amount;
      SRET_PURGE_WORD: return got.instrument == want.instrument && got.slot == want.slot
                              && got.amount == want.amount && got.last == want.last
                              && got.purge_buffer == want.purge_buffer;
      default:         return got.instrument == want.instrument && got.slot == want.slot;
    endcase
  endfunction

  int returns = 0;

  always @(posedge clk_eng) begin
    if (sret_valid && !rst_eng) begin
      returns++;
      if (expected.size() == 0) begin
        $display("FAIL unexpected return %p", sret);
        errors++;
      end else begin
        if (!same(sret, expected[0])) begin
          $display("FAIL return %0d: got %p, expected %p", returns, sret, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  task automatic drain(int cycles);
    repeat (cycles) @(posedge clk_eng);
    if (expected.size() != 0) begin
      $display("FAIL %0d returns missing, next %p", expected.size(), expected[0]);
      errors++;
      expected.delete();
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    @(posedge clk_sram);
    reg_req  <= 1'b1;
    reg_addr <= address;
    @(posedge clk_sram);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk_sram);
    data = reg_rdata;
  endtask

  task automatic check_counter(logic [7:0] address, int want, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != 32'(want)) begin
      $display("FAIL %s = %0d, expected %0d", name, value, want);
      errors++;
    end
  endtask

  function automatic int word_index(int venue, int instrument, int side, int slot);
    return (venue << 15) | (instrument << 6) | (side << 5) | slot;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    repeat (20) @(posedge clk_eng);
    rst_eng  = 0;
    rst_sram = 0;
    repeat (10) @(posedge clk_eng);

    // Same-address forwarding, queued while the zero sweep runs so the
    // requests leave back to back
    if (sram_idle) begin
      $display("FAIL controller idle during its zero sweep");
      errors++;
    end
    send(0, update(0, 0, 0, 1, 0, 0, 5));
    send(0, update(0, 0, 0, 1, 1, 5, 6));
    send(0, update(0, 0, 0, 1, 1, 6, 7));
    send(0, update(0, 0, 0, 1, 1, 9, 8));
    send(0, fence(2, 0, 3));
    send(1, update(0, 0, 1, 2, 0, 0, 11));
    send(1, update(0, 0, 1, 2, 1, 11, 12));
    send(1, update(0, 0, 1, 2, 1, 12, 13));
    expect_correct(0, 0, 0, 1, 9 - 7);
    expect_fence(2, 0, 3);
    wait (sram_idle);
    drain(50);
    send(1, fence(2, 1, 4));
    expect_fence(2, 1, 4);
    drain(50);

    // Read-modify-write and mismatch
    send(0, update(0, 1, 0, 4, 0, 0, 100));
    send(0, update(0, 1, 0, 4, 1, 100, 50));
    send(0, update(0, 1, 0, 4, 1, 77, 20));
    send(0, fence(0, 0, 5));
    expect_correct(0, 1, 0, 4, 77 - 50);
    expect_fence(0, 0, 5);
    drain(100);

    // The largest amounts either way fit the return entry
    send(0, update(0, 2, 1, 6, 0, 0, QTY_LIMIT));
    send(0, update(0, 2, 1, 6, 1, 0, 1));
    send(0, update(0, 2, 1, 6, 1, QTY_LIMIT, 0));
    expect_correct(0, 2, 1, 6, -int'(QTY_LIMIT));
    expect_correct(0, 2, 1, 6, int'(QTY_LIMIT) - 1);
    drain(100);

    // Purge reads after the words are written
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      send(0, update(1, 3, 0, slot, 0, 0, 1000 + slot));
    send(0, fence(1, 0, 6));
    expect_fence(1, 0, 6);
    drain(200);
    send(2, purge(1, 3, 0, 1));
    for (int slot = 0; slot < NUM_SLOTS; slot++) expect_word(1, 3, 0, 1, slot, 1000 + slot);
    drain(200);

    // Single-bit error, corrected on the purge read
    memory.memory[word_index(1, 3, 0, 7)][4] = !memory.memory[word_index(1, 3, 0, 7)][4];
    send(2, purge(1, 3, 0, 0));
    for (int slot = 0; slot < NUM_SLOTS; slot++) expect_word(1, 3, 0, 0, slot, 1000 + slot);
    drain(200);
    check_counter(8'h12, 1, "sram_corrected");

    // Double-bit error, reported and followed by a zero sweep
    memory.memory[word_index(1, 3, 0, 9)][2]  = !memory.memory[word_index(1, 3, 0, 9)][2];
    memory.memory[word_index(1, 3, 0, 9)][20] = !memory.memory[word_index(1, 3, 0, 9)][20];
    send(0, update(1, 3, 0, 9, 1, 1009, 1));
    expect_uncorrectable(1, 3, 0, 9);
    drain(100);
    check_counter(8'h13, 1, "sram_uncorrectable");
    reg_read(8'h00, value);
    if (value[0]) begin
      $display("FAIL controller idle during the zero sweep after an uncorrectable word");
      errors++;
    end
    wait (sram_idle);

    // Counters and an unknown offset
    check_counter(8'h11, 4, "sram_mismatch");
    check_counter(8'h14, 2 * NUM_SLOTS, "sram_purge_reads");
    reg_read(8'h42, value);
    if (reg_status != STATUS_ADDRESS) begin
      $display("FAIL unknown offset answered %s", reg_status.name());
      errors++;
    end

    if (errors == 0) $display("sram_controller: 1 passed, 0 failed");
    else             $display("sram_controller: 0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0) $fatal(1, "sram_controller smoke test failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "sram_controller smoke test timed out");
  end

endmodule
