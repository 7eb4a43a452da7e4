// ============================================================================
// tb_async_fifo.sv
// Dual-clock FIFO test with drifting clocks and resets
// ============================================================================

`timescale 1ns/1ps

module tb_async_fifo;

  localparam int ADDR_WIDTH = 4;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock's half period is moved by up to 2% around its base, on its own
  // slow cycle, so the phase between the clocks keeps sliding
  real write_base = 4.0;
  real read_base  = 5.333;
  real write_half = 4.0;
  real read_half  = 5.333;
  logic write_clk = 0;
  logic read_clk  = 0;

  always begin
    #(write_half);
    write_clk = !write_clk;
  end

  always begin
    #(read_half);
    read_clk = !read_clk;
  end

  int write_edges = 0;
  int read_edges  = 0;

  always @(posedge write_clk) begin
    write_edges++;
    write_half = write_base * (1.0 + 0.02 * $sin(write_edges / 700.0));
  end

  always @(posedge read_clk) begin
    read_edges++;
    read_half = read_base * (1.0 + 0.02 * $cos(read_edges / 1100.0));
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  write_rst = 0;
  logic                  write_valid;
  logic                  write_ready;
  logic [31:0]           write_data;
  logic [ADDR_WIDTH:0]   write_used;
  logic                  read_rst = 0;
  logic                  read_valid;
  logic                  read_ready = 0;
  logic [31:0]           read_data;
  logic [ADDR_WIDTH:0]   read_used;
  logic                  write_side_reset;
  logic                  read_side_reset;

  cda_async_fifo #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH)) dut (.*);

  int errors = 0;

  task automatic fail(string message);
    if (errors < 40) $display("FAIL %t: %s", $realtime, message);
    errors++;
  endtask

  // ==========================================================================
  // Writer
  // ==========================================================================

  // The writer offers a new value with the chance write_load (percent). In
  // the second style it raises write_valid only while write_ready is set,
  // which tests ready in the same cycle.
  int   write_load   = 50;
  bit   ready_style  = 0;
  logic want         = 0;
  int   next_value   = 1;
  int   accepted     = 0;

  assign write_valid = ready_style ? want && write_ready : want;
  assign write_data  = next_value;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      next_value <= next_value + 1;
      accepted++;
    end
    if (!want || (write_valid && write_ready)) want <= ($urandom % 100) < write_load;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  int read_load = 50;
  int popped    = 0;

  always @(posedge read_clk) read_ready <= ($urandom % 100) < read_load;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // fresh holds the values accepted since the write side last left reset.
  // A write-side reset moves them to old, which the reader may still take
  // until its own side is reset and which are then gone.
  int   fresh [$];
  int   old   [$];
  logic write_reset_seen = 0;

  always @(posedge write_clk) begin
    if (write_side_reset && !write_reset_seen) begin
      foreach (fresh[k]) old.push_back(fresh[k]);
      fresh.delete();
    end
    write_reset_seen <= write_side_reset;
    if (write_valid && write_ready) begin
      if (write_side_reset) fail("write taken while the write side is in reset");
      fresh.push_back(int'(write_data));
    end
  end

  always @(posedge read_clk) begin
    if (read_side_reset) old.delete();
    if (read_valid && read_ready) begin
      popped++;
      if (read_side_reset) begin
        fail("read taken while the read side is in reset");
      end else if (old.size() != 0) begin
        if (int'(read_data) != old[0]) fail($sformatf("read %0d, expected old %0d", read_data, old[0]));
        void'(old.pop_front());
      end else if (fresh.size() == 0) begin
        fail($sformatf("read %0d from an empty FIFO", read_data));
      end else begin
        if (int'(read_data) != fresh[0]) fail($sformatf("read %0d, expected %0d", read_data, fresh[0]));
        void'(fresh.pop_front());
      end
    end
  end

  // ==========================================================================
  // Status checks
  // ==========================================================================

  // write_ready may change only at a write clock edge, or fall with the
  // write side's reset
  realtime write_edge_time;

  always @(posedge write_clk) write_edge_time = $realtime;

  always @(write_ready)
    if ($realtime != write_edge_time && !(write_ready == 0 && write_side_reset))
      fail("write_ready changed between write clock edges");

  // Full, empty and the other side's reset, counted in cycles
  int full_cycles;
  int empty_cycles;
  int read_reset_cycles_at_write;
  int write_reset_cycles_at_read;
  int quiet_write_cycles;

  // Ready rises in the second cycle after the write side leaves reset
  logic write_reset_before = 1;

  always @(posedge write_clk) begin
    write_reset_before <= write_side_reset;
    read_reset_cycles_at_write = read_side_reset ? read_reset_cycles_at_write + 1 : 0;
    quiet_write_cycles = (write_side_reset || read_side_reset) ? 0 : quiet_write_cycles + 1;
    if (read_reset_cycles_at_write > 4 && write_ready)
      fail("write_ready set while the read side is in reset");
    if (!write_side_reset && !write_reset_before) begin
      if (write_ready != (write_used < DEPTH))
        fail($sformatf("write_ready %0d with write_used %0d", write_ready, write_used));
      if (write_used > DEPTH) fail($sformatf("write_used %0d", write_used));
      if (quiet_write_cycles > 8 && old.size() == 0
          && int'(write_used) + int'(write_valid && write_ready) + 1 < fresh.size())
        fail($sformatf("write_used %0d below %0d held", write_used, fresh.size()));
      if (!write_ready && quiet_write_cycles > 8) full_cycles++;
    end
  end

  always @(posedge read_clk) begin
    write_reset_cycles_at_read = write_side_reset ? write_reset_cycles_at_read + 1 : 0;
    if (write_reset_cycles_at_read > 4 && read_valid && old.size() == 0)
      fail("read_valid set while the write side is in reset");
    if (!read_side_reset && old.size() == 0) begin
      if (int'(read_used) > fresh.size() + int'(read_valid && read_ready))
        fail($sformatf("read_used %0d above %0d held", read_used, fresh.size()));
      if (read_valid && read_used == 0) fail("read_used 0 with read_valid set");
      if (!read_valid && !write_side_reset) empty_cycles++;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset is asserted at once and released on an edge of its own clock
  task automatic reset_write(int cycles);
    #(1.3);
    write_rst = 1;
    repeat (cycles) @(posedge write_clk);
    #0.1;
    write_rst = 0;
  endtask

  task automatic reset_read(int cycles);
    #(0.7);
    read_rst = 1;
    repeat (cycles) @(posedge read_clk);
    #0.1;
    read_rst = 0;
  endtask

  int resets_done = 0;

  task automatic settle();
    wait (!write_side_reset && !read_side_reset);
    repeat (40) @(posedge read_clk);
  endtask

  task automatic traffic(int write_percent, int read_percent, int read_cycles);
    write_load = write_percent;
    read_load  = read_percent;
    repeat (read_cycles) @(posedge read_clk);
  endtask

  task automatic reset_round(string name);
    int popped_before;

    // Write side alone, in mid-traffic
    traffic(70, 70, 300);
    popped_before = popped;
    reset_write(16);
    settle();
    traffic(70, 70, 300);
    if (popped == popped_before) fail($sformatf("%s: no traffic after a write reset", name));

    // Read side alone
    reset_read(16);
    settle();
    traffic(70, 70, 300);

    // Both at once
    fork
      reset_write(16);
      reset_read(16);
    join
    settle();

    // Short resets, three cycles of the resetting side
    traffic(90, 40, 300);
    reset_write(3);
    traffic(90, 40, 300);
    reset_read(3);
    traffic(90, 40, 300);
    resets_done += 5;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    write_rst = 1;
    read_rst  = 1;
    repeat (5) @(posedge write_clk);
    write_rst = 0;
    repeat (3) @(posedge read_clk);
    read_rst = 0;
    settle();

    // Writer faster than reader: the FIFO fills
    traffic(95, 25, 3000);

    // Reader faster than writer: the FIFO runs empty
    traffic(15, 100, 3000);

    reset_round("125 and 93.75 MHz");

    // The writer tests ready in the same cycle
    ready_style = 1;
    traffic(95, 30, 2000);
    reset_round("writer gated by ready");
    ready_style = 0;

    // Reader on the slower clock, 60 MHz against 125 MHz
    read_base = 8.333;
    traffic(95, 60, 2000);
    reset_round("125 and 60 MHz");

    // Writer on the slower clock
    write_base = 8.333;
    read_base  = 4.0;
    traffic(60, 95, 2000);
    reset_round("60 and 125 MHz");

    // Drain and check that nothing was left over or lost outside a reset
    write_load = 0;
    read_load  = 100;
    repeat (200) @(posedge read_clk);
    if (fresh.size() != 0) fail($sformatf("%0d values never read", fresh.size()));

    $display("tb_async_fifo: %0d written, %0d read, %0d resets, %0d full and %0d empty cycles",
             accepted, popped, resets_done, full_cycles, empty_cycles);
    if (full_cycles < 100 || empty_cycles < 100) fail("full or empty not reached often enough");
    if (errors == 0) $display("tb_async_fifo: 1 passed, 0 failed");
    else             $display("tb_async_fifo: 0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0) $fatal(1, "cda_async_fifo test failed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "cda_async_fifo test timed out");
  end

endmodule
