// ============================================================================
// cda_async_fifo.sv
// Dual-clock FIFO with gray pointers
// ============================================================================

// The read side is first-word-fall-through through a registered memory read,
// so the storage maps to block RAM for larger depths.
/* verilator lint_off SYNCASYNCNET */
module cda_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDR_WIDTH:0]   write_used,

  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [ADDR_WIDTH:0]   read_used,

  output logic                  write_side_reset,
  output logic                  read_side_reset
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // --------------------------------------------------------------------------
  // Shared reset
  // --------------------------------------------------------------------------

  // A reset of either side empties the FIFO. The side that starts it holds
  // its request until the other side has been seen in reset. The write side
  // stays in reset, and shows full, until the read side has left reset, and
  // it clears its pointers only while the read side is held in reset, so the
  // reader never samples a write pointer that jumps. The read side shows
  // empty while in reset and may leave it first.
  logic write_hold;
  logic write_reset;
  logic read_hold;
  logic read_reset;
  logic read_reset_at_write;
  logic write_hold_at_read;
  logic write_reset_at_read;

  cda_sync_bit sync_read_reset (
    .clk (write_clk), .rst (1'b0), .d (read_reset), .q (read_reset_at_write)
  );
  cda_sync_bit sync_write_hold (
    .clk (read_clk), .rst (1'b0), .d (write_hold), .q (write_hold_at_read)
  );
  cda_sync_bit sync_write_reset (
    .clk (read_clk), .rst (1'b0), .d (write_reset), .q (write_reset_at_read)
  );

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      write_hold  <= 1'b1;
      write_reset <= 1'b1;
    end else begin
      if (read_reset_at_write) write_hold <= 1'b0;
      write_reset <= write_hold || read_reset_at_write;
    end
  end

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      read_hold  <= 1'b1;
      read_reset <= 1'b1;
    end else begin
      if (write_reset_at_read) read_hold <= 1'b0;
      read_reset <= (read_hold && !write_reset_at_read) || write_hold_at_read;
    end
  end

  assign write_side_reset = write_reset;
  assign read_side_reset  = read_reset;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] memory [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_binary_at_write;
  logic [ADDR_WIDTH:0] read_binary_seen;
  logic [ADDR_WIDTH:0] write_held;
  logic                write_fire;

  (* async_reg = "true" *) logic [ADDR_WIDTH:0] read_gray_stage [2];

  assign write_fire = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    if (write_fire)
      memory[write_binary[ADDR_WIDTH-1:0]] <= write_data;
  end

  always_comb begin
    read_binary_at_write[ADDR_WIDTH] = read_gray_stage[1][ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      read_binary_at_write[i] = read_binary_at_write[i+1] ^ read_gray_stage[1][i];
  end

  assign write_held = write_binary - read_binary_seen;

  // Pointers are cleared only while the read side is in reset
  always_ff @(posedge write_clk) begin
    if (read_reset_at_write) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // Ready and used come from registers. They count this cycle's write
  // exactly and see the read pointer a cycle late, which only delays freed
  // room, so no margin is needed.
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      read_gray_stage[0] <= '0;
      read_gray_stage[1] <= '0;
      read_binary_seen   <= '0;
      write_used         <= '0;
      write_ready        <= 1'b0;
    end else begin
      read_gray_stage[0] <= read_gray;
      read_gray_stage[1] <= read_gray_stage[0];
      read_binary_seen   <= read_binary_at_write;
      write_used         <= write_held + (ADDR_WIDTH+1)'(write_fire);
      write_ready        <= write_fire ? write_held < (ADDR_WIDTH+1)'(DEPTH - 1)
                                       : write_held < (ADDR_WIDTH+1)'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [ADDR_WIDTH:0] write_gray_at_read;
  logic [ADDR_WIDTH:0] write_binary_at_read;
  logic                fetch;

  (* async_reg = "true" *) logic [ADDR_WIDTH:0] write_gray_stage [2];

  always_comb begin
    write_binary_at_read[ADDR_WIDTH] = write_gray_at_read[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      write_binary_at_read[i] = write_binary_at_read[i+1] ^ write_gray_at_read[i];
  end

  assign write_gray_at_read = write_gray_stage[1];
  assign fetch = !read_reset && (write_binary_at_read != read_binary)
                 && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (fetch) read_data <= memory[read_binary[ADDR_WIDTH-1:0]];
  end

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_binary         <= '0;
      read_gray           <= '0;
      read_valid          <= 1'b0;
      write_gray_stage[0] <= '0;
      write_gray_stage[1] <= '0;
    end else begin
      write_gray_stage[0] <= write_gray;
      write_gray_stage[1] <= write_gray_stage[0];
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
        read_valid  <= 1'b1;
      end else if (read_ready) begin
        read_valid  <= 1'b0;
      end
    end
  end

  // A lower bound on what the reader can take, from read-side flops only
  assign read_used = write_binary_at_read - read_binary + {{ADDR_WIDTH{1'b0}}, read_valid};

endmodule
