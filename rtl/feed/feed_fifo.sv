// ============================================================================
// feed_fifo.sv
// Port FIFO with frame commit and rollback
// ============================================================================

module feed_fifo
  import cda_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         write_valid,
  input  feed_record_t write_entry,
  input  logic         write_commit,
  input  logic         write_rollback,
  output logic         write_busy,
  output logic         write_full,
  output logic         write_in_reset,

  input  logic         clk_eng,
  input  logic         rst_eng,
  output logic         rec_valid,
  input  logic         rec_ready,
  output feed_record_t rec,
  output logic         read_in_reset
);

  localparam int ENTRY_W  = $bits(feed_record_t);
  localparam int WORD_W   = 36;
  localparam int WORDS    = 4;
  localparam int PADDED_W = WORD_W * WORDS;
  localparam int ADDR_W   = 7;
  localparam int ENTRIES  = 1 << ADDR_W;
  localparam int ROWS     = ENTRIES * WORDS;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    result[ADDR_W] = value[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  // A reset of either side empties the FIFO. The side that starts it holds
  // its request until the other side has been seen in reset, as in the
  // library FIFO. Each pointer is cleared only while the other side holds its
  // view of it in reset, and that view stays in reset until the clearing
  // side has left reset, so neither side samples a pointer that jumps.
  //
  // The write state itself leaves a port reset four edges after rx_rst, so a
  // frame that starts at once is received. It is not shown to the read side
  // until the handshake is over. An engine reset also resets the write state,
  // and a stopped rx_clk keeps the read side in reset until the clock returns.
  logic write_hold;
  logic write_reset;
  logic read_view_reset;
  logic read_hold;
  logic read_reset;
  logic read_hold_at_write;
  logic read_reset_at_write;
  logic write_hold_at_read;
  logic write_reset_at_read;

  assign read_in_reset = read_reset;

  cda_sync_bit #(.RESET_VALUE(1'b1)) sync_read_hold (
    .clk (rx_clk), .rst (rx_rst), .d (read_hold), .q (read_hold_at_write)
  );
  cda_sync_bit sync_read_reset (
    .clk (rx_clk), .rst (rx_rst), .d (read_reset), .q (read_reset_at_write)
  );

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      write_hold      <= 1'b1;
      read_view_reset <= 1'b1;
      write_reset     <= 1'b1;
    end else begin
      if (read_reset_at_write) write_hold <= 1'b0;
      read_view_reset <= write_hold || read_reset_at_write || read_hold_at_write;
      write_reset     <= read_hold_at_write;
    end
  end

  // The reset is only ever a flop reset. Logic that needs its level, here and
  // in the parser, takes this copy.
  always_ff @(posedge rx_clk or posedge write_reset) begin
    if (write_reset) write_in_reset <= 1'b1;
    else             write_in_reset <= 1'b0;
  end

  cda_sync_bit sync_write_hold (
    .clk (clk_eng), .rst (rst_eng), .d (write_hold), .q (write_hold_at_read)
  );
  cda_sync_bit sync_write_reset (
    .clk (clk_eng), .rst (rst_eng), .d (write_in_reset), .q (write_reset_at_read)
  );

  always_ff @(posedge clk_eng or posedge rst_eng) begin
    if (rst_eng) begin
      read_hold  <= 1'b1;
      read_reset <= 1'b1;
    end else begin
      if (write_reset_at_read) read_hold <= 1'b0;
      read_reset <= (read_hold && !write_reset_at_read) || write_hold_at_read;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // One entry takes four 36-bit rows, so 128 entries fill one 512 x 36 block.
  logic [WORD_W-1:0] memory [ROWS];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [ADDR_W:0]     write_pointer;
  logic [ADDR_W:0]     write_pointer_next;
  logic [ADDR_W:0]     write_committed;
  logic [ADDR_W:0]     write_visible;
  logic [ADDR_W:0]     write_visible_gray;
  logic [ADDR_W:0]     read_gray;
  logic [ADDR_W:0]     read_gray_at_write;
  logic [ADDR_W:0]     read_pointer_at_write;
  logic [ADDR_W:0]     write_used_next;
  logic [1:0]          write_word;
  logic [PADDED_W-1:0] write_shift;
  logic                write_start;

  for (genvar i = 0; i <= ADDR_W; i++) begin : read_gray_bit
    cda_sync_bit sync (
      .clk (rx_clk), .rst (read_view_reset), .d (read_gray[i]), .q (read_gray_at_write[i])
    );
  end

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_busy && write_word == 2'd3) write_pointer_next = write_pointer + 1'b1;
    if (write_rollback)                   write_pointer_next = write_committed;
  end

  assign write_used_next = write_pointer_next - read_pointer_at_write;
  assign write_start     = write_valid && !write_busy && !write_full;

  // Full is taken from the next write pointer, so it is exact in the cycle
  // after an entry completes. The read pointer is a cycle older, which only
  // delays freed space.
  always_ff @(posedge rx_clk or posedge read_view_reset) begin
    if (read_view_reset) read_pointer_at_write <= '0;
    else                 read_pointer_at_write <= from_gray(read_gray_at_write);
  end

  always_ff @(posedge rx_clk or posedge write_reset) begin
    if (write_reset) write_full <= 1'b1;
    else             write_full <= write_used_next[ADDR_W];
  end

  // The shift register loads whenever the writer is idle, because a row is
  // written only while busy.
  always_ff @(posedge rx_clk) begin
    if (!write_busy) write_shift <= PADDED_W'(write_entry);
    else             write_shift <= write_shift >> WORD_W;
  end

  always_ff @(posedge rx_clk) begin
    if (write_busy)
      memory[{write_pointer[ADDR_W-1:0], write_word}] <= write_shift[WORD_W-1:0];
  end

  always_ff @(posedge rx_clk or posedge write_reset) begin
    if (write_reset) begin
      write_busy      <= 1'b0;
      write_word      <= '0;
      write_pointer   <= '0;
      write_committed <= '0;
    end else begin
      write_pointer <= write_pointer_next;

      // Entry rows
      if (write_start) begin
        write_busy <= 1'b1;
        write_word <= '0;
      end else if (write_busy) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) write_busy <= 1'b0;
      end

      // Frame end
      if (write_commit) write_committed <= write_pointer;
    end
  end

  // A commit can move the pointer by a whole frame, which a gray crossing
  // cannot carry, so the pointer shown to the read side follows it one entry
  // per cycle. It has no flop reset. It stands still from a reset until the
  // read side is seen in reset, is cleared while it is, and moves again only
  // once the read side has been seen to leave.
  always_ff @(posedge rx_clk) begin
    if (read_reset_at_write) begin
      write_visible      <= '0;
      write_visible_gray <= '0;
    end else if (!write_hold && !write_in_reset && write_visible != write_committed) begin
      write_visible      <= write_visible + 1'b1;
      write_visible_gray <= to_gray(write_visible + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [ADDR_W:0]     write_gray_at_read;
  logic [ADDR_W:0]     write_at_read;
  logic                fetch_allowed;
  logic                fetch_more;
  logic [ADDR_W:0]     read_pointer;
  logic [3:0]          fetch_phase;
  logic [1:0]          fetch_word;
  logic                fetch_active;
  logic                fetch_start;
  logic                capture_valid;
  logic                capture_last;
  logic [WORD_W-1:0]   read_word;
  logic [PADDED_W-WORD_W-1:0] assembly;
  logic [ENTRY_W-1:0]  staged;
  // Padding bits of the last row
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED_W-1:0] completed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                staged_valid;
  logic                staged_moving;
  logic                output_valid;
  logic [1:0]          held;
`ifndef CDA_SYNTH
  /* verilator lint_off PROCASSINIT */
  logic                seen_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */
`endif

  for (genvar i = 0; i <= ADDR_W; i++) begin : write_gray_bit
    cda_sync_bit sync (
      .clk (clk_eng), .rst (read_reset), .d (write_visible_gray[i]), .q (write_gray_at_read[i])
    );
  end

  // One-hot row phase of the fetch, zero while idle
  assign fetch_active  = |fetch_phase;
  assign fetch_word    = {fetch_phase[3] || fetch_phase[2], fetch_phase[3] || fetch_phase[1]};

  // Fetches run back to back, a row a cycle, when a second entry is known to
  // be complete. held counts the records fetched and not yet taken; at most
  // two are owed, one in staged and one at the output, so a fetch never
  // waits on rec_ready in its own cycle.
  assign staged_moving = staged_valid && (!output_valid || rec_ready);
  assign fetch_start   = held <= 2'd1
                         && ((fetch_allowed && !fetch_active) || (fetch_more && fetch_phase[3]));

  always_ff @(posedge clk_eng) begin
    if (fetch_active) read_word <= memory[{read_pointer[ADDR_W-1:0], fetch_word}];
  end

  assign completed = {read_word, assembly};

  always_ff @(posedge clk_eng) begin
    if (capture_valid && !capture_last) assembly <= {read_word, assembly[PADDED_W-WORD_W-1:WORD_W]};
    if (capture_last)                   staged   <= completed[ENTRY_W-1:0];
    if (staged_moving)                  rec      <= feed_record_t'(staged);
  end

  // An entry is freed only after its last row is read, so the writer can
  // never overwrite a row still to be fetched. The read pointer has no flop
  // reset either. It is cleared only while the write side is seen in reset
  // or holding its request, when its view of the pointer is held in reset.
  always_ff @(posedge clk_eng) begin
    if (read_reset && (write_reset_at_read || write_hold_at_read)) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch_phase[3]) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge clk_eng or posedge read_reset) begin
    if (read_reset) begin
      write_at_read <= '0;
      fetch_allowed <= 1'b0;
      fetch_more    <= 1'b0;
      fetch_phase   <= '0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      staged_valid  <= 1'b0;
      output_valid  <= 1'b0;
      held          <= '0;
`ifndef CDA_SYNTH
      seen_reset    <= 1'b1;
`endif
    end else begin
      write_at_read <= from_gray(write_gray_at_read);

      // Fetch conditions a cycle early. The read pointer moves only during a
      // fetch, and a stale write pointer only understates what is complete.
      fetch_allowed <= !fetch_active && write_gray_at_read != read_gray;
      fetch_more    <= fetch_phase[2] && write_at_read - read_pointer >= (ADDR_W + 1)'(2);

      // Row fetch
      fetch_phase   <= {fetch_phase[2:0], fetch_start};
      capture_valid <= fetch_active;
      capture_last  <= fetch_phase[3];

      // Staging and output
      if (capture_last)       staged_valid <= 1'b1;
      else if (staged_moving) staged_valid <= 1'b0;

      if (staged_moving)  output_valid <= 1'b1;
      else if (rec_ready) output_valid <= 1'b0;

      held <= held + 2'(fetch_start) - 2'(output_valid && rec_ready);

      // A record completes only while staged is empty or moving on, because
      // held never lets a third record be owed.
`ifndef CDA_SYNTH
      if (seen_reset && capture_last && staged_valid && !staged_moving)
        $error("feed_fifo: a record completed while staged was full");
`endif
    end
  end

  // rst_eng sets read_reset asynchronously and read_reset clears
  // output_valid, so the output shows empty from the first cycle of an
  // engine reset.
  assign rec_valid = output_valid;

  // --------------------------------------------------------------------------
  // Pointer checks
  // --------------------------------------------------------------------------

  // A gray pointer may change by more than one bit only while the other side
  // holds its synchronizer in reset
`ifndef CDA_SYNTH
  /* verilator lint_off PROCASSINIT */
  logic            write_seen_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic            read_view_level;
  logic [ADDR_W:0] visible_before;
  logic [ADDR_W:0] read_gray_before;

  always_ff @(posedge rx_clk or posedge read_view_reset) begin
    if (read_view_reset) read_view_level <= 1'b1;
    else                 read_view_level <= 1'b0;
  end

  always_ff @(posedge rx_clk) begin
    visible_before <= write_visible_gray;
    if (write_in_reset) write_seen_reset <= 1'b1;
    if (write_seen_reset && !read_reset && $countones(write_visible_gray ^ visible_before) > 1)
      $error("feed_fifo: the write pointer jumped while the read side sampled it");
  end

  always_ff @(posedge clk_eng) begin
    read_gray_before <= read_gray;
    if (seen_reset && !read_view_level && $countones(read_gray ^ read_gray_before) > 1)
      $error("feed_fifo: the read pointer jumped while the write side sampled it");
  end
`endif

endmodule
