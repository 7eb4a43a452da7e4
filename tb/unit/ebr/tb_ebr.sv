// ============================================================================
// tb_ebr.sv
// Ladder RAM blocks against the behavioural ladder RAM
// ============================================================================

`timescale 1ps/1ps

module tb_ebr;

  localparam int WIDTH      = 72;
  localparam int LOW_WIDTH  = 9;
  localparam int TOP_WIDTH  = 27;
  localparam int ADDR_WIDTH = 9;
  localparam int DEPTH      = 1 << ADDR_WIDTH;
  localparam int CYCLES     = 200_000;

  logic clk = 1'b0;

  always #5333 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic                  rst;
  logic                  read_enable;
  logic [ADDR_WIDTH-1:0] read_address;
  logic                  write_low;
  logic                  write_high;
  logic                  write_top;
  logic [ADDR_WIDTH-1:0] write_address;
  logic [WIDTH-1:0]      write_data;

  // ==========================================================================
  // Pairs under test, as the engine uses them and with the output register
  // ==========================================================================

  logic [WIDTH-1:0] behaviour_data [2];
  logic [WIDTH-1:0] block_data [2];

  for (genvar registered = 0; registered < 2; registered++) begin : pair
    engine_ram #(
      .WIDTH (WIDTH), .LOW_WIDTH (LOW_WIDTH), .TOP_WIDTH (TOP_WIDTH),
      .ADDR_WIDTH (ADDR_WIDTH), .OUTPUT_REG (registered[0])
    ) behaviour (
      .clk (clk), .rst (rst),
      .read_enable (read_enable), .read_address (read_address), .read_data (behaviour_data[registered]),
      .write_low (write_low), .write_high (write_high), .write_top (write_top),
      .write_address (write_address), .write_data (write_data)
    );

    engine_ram_blocks #(
      .WIDTH (WIDTH), .LOW_WIDTH (LOW_WIDTH), .TOP_WIDTH (TOP_WIDTH),
      .ADDR_WIDTH (ADDR_WIDTH), .OUTPUT_REG (registered[0]), .PRIMITIVE (1'b1)
    ) blocks (
      .clk (clk), .rst (rst),
      .read_enable (read_enable), .read_address (read_address), .read_data (block_data[registered]),
      .write_low (write_low), .write_high (write_high), .write_top (write_top),
      .write_address (write_address), .write_data (write_data)
    );
  end

  // ==========================================================================
  // Random traffic and comparison
  // ==========================================================================

  // Every word is written once in full before it is read, since the
  // behavioural array starts random and the blocks start at zero. The engine
  // never reads the word it writes on the same edge, so neither does this
  // test.
  int mismatches = 0;
  int compared   = 0;
  int reads      = 0;
  int lane_writes [3] = '{0, 0, 0};
  int resets     = 0;

  task automatic drive_idle();
    rst         = 1'b0;
    read_enable = 1'b0;
    write_low   = 1'b0;
    write_high  = 1'b0;
    write_top   = 1'b0;
  endtask

  task automatic compare(input int cycle);
    for (int registered = 0; registered < 2; registered++) begin
      compared++;
      if (block_data[registered] !== behaviour_data[registered]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("FAIL cycle %0d, output register %0d: blocks %h, behaviour %h",
                   cycle, registered, block_data[registered], behaviour_data[registered]);
      end
    end
  endtask

  initial begin
    drive_idle();
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1000 rst = 1'b0;

    // Fill
    for (int word = 0; word < DEPTH; word++) begin
      #1000;
      {write_low, write_high, write_top} = 3'b111;
      write_address = ADDR_WIDTH'(word);
      write_data    = {$urandom, $urandom, $urandom};
      @(posedge clk);
    end
    #1000 drive_idle();
    repeat (2) @(posedge clk);

    // Random reads, lane writes and resets
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1000;
      compare(cycle);
      rst           = $urandom_range(999) < 3;
      read_enable   = $urandom_range(99) < 70;
      read_address  = ADDR_WIDTH'($urandom);
      write_low     = $urandom_range(1);
      write_high    = $urandom_range(1);
      write_top     = $urandom_range(1);
      write_address = ADDR_WIDTH'($urandom);
      write_data    = {$urandom, $urandom, $urandom};
      if (read_enable && (write_low || write_high || write_top))
        while (write_address == read_address) write_address = ADDR_WIDTH'($urandom);
      resets += int'(rst);
      reads  += int'(read_enable);
      lane_writes[0] += int'(write_low);
      lane_writes[1] += int'(write_high);
      lane_writes[2] += int'(write_top);
      @(posedge clk);
    end
    #1000 compare(CYCLES);

    $display("%0d cycles: %0d reads, lane writes %0d/%0d/%0d, %0d resets, %0d compared, %0d mismatches",
             CYCLES, reads, lane_writes[0], lane_writes[1], lane_writes[2], resets, compared, mismatches);
    if (mismatches == 0 && compared > 0) $display("1 passed, 0 failed");
    else                                 $display("0 passed, 1 failed");
    $finish;
  end

endmodule
