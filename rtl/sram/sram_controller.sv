// ============================================================================
// sram_controller.sv
// Venue quantity SRAM read-modify-write and purge reads
// ============================================================================

module sram_controller
  import cda_pkg::*;
#(
  parameter int READ_LATENCY       = 4,
  parameter int REQUEST_ADDR_WIDTH = 4,
  parameter int RETURN_ADDR_WIDTH  = 9,
  parameter int ZERO_ADDR_WIDTH    = 18
) (
  input  logic                clk_sram,
  input  logic                rst_sram,
  input  logic                clk_eng,
  input  logic                rst_eng,

  // Requests, clk_eng: 0 bid engine, 1 ask engine, 2 venue control
  input  logic [2:0]          sreq_valid,
  output logic [2:0]          sreq_ready,
  input  sram_request_t       sreq [3],

  // Return stream, clk_eng
  output logic                sret_valid,
  input  logic                sret_ready,
  output sram_return_t        sret,
  output logic                sram_idle,
  output logic                in_reset,

  // Pin side, clk_sram: next values and captured read data
  output logic [19:0]         bus_address,
  output logic                bus_select,
  output logic                bus_write,
  output logic [35:0]         bus_write_data,
  output logic                bus_drive,
  input  logic [35:0]         bus_read_data,

  // Register bus, clk_sram
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output reg_status_e         reg_status
);

  localparam int RETURN_DEPTH  = 1 << RETURN_ADDR_WIDTH;
  localparam int FORWARD_DEPTH = 3;

  // Token stages, counted in cycles after issue. The bus outputs and the
  // read data each pass one register of this block.
  localparam int CAPTURE  = READ_LATENCY + 2;
  localparam int SYNDROME = CAPTURE + 1;
  localparam int CORRECT  = CAPTURE + 2;
  localparam int COMPARE  = CAPTURE + 3;
  localparam int STAGES   = COMPARE;

  // The return FIFO's fill level reaches the issue logic through two
  // registers, so a request is taken only while every token issued since,
  // up to the return register, still fits behind it.
  localparam int RETURN_LIMIT = RETURN_DEPTH - STAGES - 8;

  // ==========================================================================
  // Request crossings
  // ==========================================================================

  logic [2:0]    request_valid;
  logic [2:0]    request_ready;
  sram_request_t request [3];
  logic [2:0]    request_reset;

  logic          return_reset;

  // Fill levels of these FIFOs are not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar source = 0; source < 3; source++) begin : g_request
    logic          slice_valid;
    logic          slice_ready;
    sram_request_t slice_request;

    // Engine side, so sreq_ready comes from a register
    sram_skid_buffer #(
      .WIDTH ($bits(sram_request_t))
    ) slice (
      .clk       (clk_eng),
      .clear     (request_reset[source]),
      .in_valid  (sreq_valid[source]),
      .in_ready  (sreq_ready[source]),
      .in_data   (sreq[source]),
      .out_valid (slice_valid),
      .out_ready (slice_ready),
      .out_data  (slice_request)
    );

    cda_async_fifo #(
      .WIDTH      ($bits(sram_request_t)),
      .ADDR_WIDTH (REQUEST_ADDR_WIDTH)
    ) fifo (
      .write_clk        (clk_eng),
      .write_rst        (rst_eng),
      .write_valid      (slice_valid),
      .write_ready      (slice_ready),
      .write_data       (slice_request),
      .write_used       (),
      .read_clk         (clk_sram),
      .read_rst         (rst_sram),
      .read_valid       (request_valid[source]),
      .read_ready       (request_ready[source]),
      .read_data        (request[source]),
      .read_used        (),
      .write_side_reset (request_reset[source]),
      .read_side_reset  ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Return crossing
  // ==========================================================================

  logic                       return_valid;
  sram_return_t               return_entry;
  logic [RETURN_ADDR_WIDTH:0] return_used;
  logic                       returned_valid;
  logic                       returned_ready;
  sram_return_t               returned;

  // The credit check keeps the FIFO from filling, so write_ready is not read
  /* verilator lint_off PINCONNECTEMPTY */
  cda_async_fifo #(
    .WIDTH      ($bits(sram_return_t)),
    .ADDR_WIDTH (RETURN_ADDR_WIDTH)
  ) return_fifo (
    .write_clk        (clk_sram),
    .write_rst        (rst_sram),
    .write_valid      (return_valid),
    .write_ready      (),
    .write_data       (return_entry),
    .write_used       (return_used),
    .read_clk         (clk_eng),
    .read_rst         (rst_eng),
    .read_valid       (returned_valid),
    .read_ready       (returned_ready),
    .read_data        (returned),
    .read_used        (),
    .write_side_reset (return_reset),
    .read_side_reset  (in_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Engine side, so sret leaves from flops rather than the block RAM
  sram_skid_buffer #(
    .WIDTH ($bits(sram_return_t))
  ) return_slice (
    .clk       (clk_eng),
    .clear     (in_reset),
    .in_valid  (returned_valid),
    .in_ready  (returned_ready),
    .in_data   (returned),
    .out_valid (sret_valid),
    .out_ready (sret_ready),
    .out_data  (sret)
  );

  // ==========================================================================
  // Tokens and pending writes
  // ==========================================================================

  typedef enum logic [1:0] {
    TOKEN_CHECK,
    TOKEN_WORD,
    TOKEN_FENCE
  } token_kind_e;

  // Address bits 17:0 are {venue, instrument, side, slot}, and a FENCE keeps
  // its tag in the instrument field.
  typedef struct packed {
    token_kind_e        kind;
    logic               forward;
    logic [1:0]         forward_index;
    logic [QTY_W-1:0]   forward_value;
    logic               last;
    logic [17:0]        address;
    logic [GEN_W-1:0]   generation;
    logic [EPOCH_W-1:0] epoch;
    logic [STAMP_W-1:0] stamp;
    logic               purge_buffer;
    logic [QTY_W-1:0]   old_qty;
  } token_t;

  typedef struct packed {
    logic [19:0]        address;
    logic [QTY_W-1:0]   value;
  } pending_write_t;

  logic [STAGES:1]          stage_valid;
  token_t                   stage [1:STAGES];
  logic [FORWARD_DEPTH+1:1] pending_valid;
  pending_write_t           pending [1:FORWARD_DEPTH+1];

  // Back end, declared here for the zero sweep
  logic [QTY_W-1:0]        check_value;
  logic                    check_error;
  logic                    check_corrected;

  logic [QTY_W-1:0]        compare_value;
  logic signed [QTY_W:0]   compare_difference;
  logic                    compare_mismatch;
  logic                    compare_error;
  logic                    compare_corrected;

  function automatic logic [19:0] word_address(logic [VENUE_W-1:0] venue, logic [INSTR_W-1:0] instrument,
                                              logic side, logic [SLOT_W-1:0] slot);
    return {2'b00, venue, instrument, side, slot};
  endfunction

  // ==========================================================================
  // Arbiter and head request
  // ==========================================================================

  typedef struct packed {
    logic [19:0]        address;
    logic               check;
    logic               write;
    logic               purge;
    logic               read;
    logic [GEN_W-1:0]   generation;
    logic [EPOCH_W-1:0] epoch;
    logic [STAMP_W-1:0] stamp;
    logic               purge_buffer;
    logic [QTY_W-1:0]   old_qty;
    logic [QTY_W-1:0]   new_qty;
  } head_t;

  logic [1:0]        grant_last;
  logic              grant_valid;
  logic [1:0]        grant;
  sram_request_t     granted;
  head_t             granted_head;
  logic              head_space;
  logic              take_request;

  logic              head_valid;
  head_t             head;

  // Round robin, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant       = '0;
    for (int offset = 1; offset <= 3; offset++) begin
      logic [1:0] source;
      source = 2'((int'(grant_last) + offset) % 3);
      if (!grant_valid && request_valid[source]) begin
        grant_valid = 1'b1;
        grant       = source;
      end
    end
  end

  always_comb begin
    request_ready = '0;
    if (grant_valid && head_space) request_ready[grant] = 1'b1;
  end

  always_ff @(posedge clk_sram) begin
    if (rst_sram || return_reset)      grant_last <= 2'd2;
    else if (grant_valid && head_space) grant_last <= grant;
  end

  // Kind decoded once, on the way in
  always_comb begin
    granted                   = request[grant];
    granted_head.address      = word_address(granted.venue, granted.instrument, granted.side, granted.slot);
    granted_head.check        = granted.kind == SREQ_UPDATE && granted.bit_set;
    granted_head.write        = granted.kind == SREQ_UPDATE && !granted.bit_set;
    granted_head.purge        = granted.kind == SREQ_PURGE;
    granted_head.read         = (granted.kind == SREQ_UPDATE && granted.bit_set) || granted.kind == SREQ_PURGE;
    granted_head.generation   = granted.generation;
    granted_head.epoch        = granted.epoch;
    granted_head.stamp        = granted.stamp;
    granted_head.purge_buffer = granted.purge_buffer;
    granted_head.old_qty      = granted.old_qty;
    granted_head.new_qty      = granted.new_qty;
  end

  // Two places, so the FIFO read pointers never wait on the issue decision
  sram_skid_buffer #(
    .WIDTH ($bits(head_t))
  ) head_queue (
    .clk       (clk_sram),
    .clear     (return_reset),
    .in_valid  (grant_valid),
    .in_ready  (head_space),
    .in_data   (granted_head),
    .out_valid (head_valid),
    .out_ready (take_request),
    .out_data  (head)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                       zero_active;
  logic [ZERO_ADDR_WIDTH-1:0] zero_address;
  logic                       zero_pending;

  logic                       write_next;
  logic [19:0]                write_next_address;
  logic [QTY_W-1:0]           write_next_value;

  logic                       purge_active;
  logic [SLOT_W-1:0]          purge_word;
  logic                       purge_last;

  logic [RETURN_ADDR_WIDTH:0] return_used_seen;
  logic                       credit;
  logic                       pipeline_empty;

  logic                       head_ready;
  logic                       issue_head;
  logic                       issue_read;
  logic                       issue_write;
  logic [19:0]                issue_address;
  logic [QTY_W-1:0]           issue_value;
  logic                       issue_valid;
  token_t                     issue_token;

  logic [19:0]                read_address;
  logic                       forward_hit;
  logic [1:0]                 forward_index;

  always_ff @(posedge clk_sram) begin
    return_used_seen <= return_used;
    credit           <= !return_reset && return_used_seen <= RETURN_LIMIT[RETURN_ADDR_WIDTH:0];
  end

  always_comb begin
    pipeline_empty = !write_next && !purge_active;
    for (int k = 1; k <= STAGES; k++)
      if (stage_valid[k]) pipeline_empty = 1'b0;
  end

  // A purge read takes its slot from the word counter
  assign read_address = {head.address[19:5], head.purge ? purge_word : head.address[4:0]};

  // Youngest pending write to the address being read
  always_comb begin
    forward_hit   = 1'b0;
    forward_index = '0;
    for (int k = FORWARD_DEPTH; k >= 1; k--)
      if (pending_valid[k] && pending[k].address == read_address) begin
        forward_hit   = 1'b1;
        forward_index = 2'(k);
      end
  end

  // A read never follows a write in the next slot, because the data pins
  // need one deselect cycle to turn round. A purge, once started, runs to
  // its last word even with a zero sweep pending.
  assign head_ready = head_valid && credit
                      && (purge_active || !zero_pending)
                      && !(head.read && pending_valid[1]);

  // One bus slot per cycle: the write half of a checked update, then the
  // zero sweep, then the head request.
  always_comb begin
    issue_head    = 1'b0;
    issue_read    = 1'b0;
    issue_write   = 1'b0;
    issue_address = read_address;
    issue_value   = head.new_qty;
    take_request  = 1'b0;

    if (write_next) begin
      issue_write   = 1'b1;
      issue_address = write_next_address;
      issue_value   = write_next_value;

    end else if (zero_active) begin
      issue_write   = 1'b1;
      issue_address = 20'(zero_address);
      issue_value   = '0;

    end else if (head_ready) begin
      issue_head   = 1'b1;
      issue_read   = head.read;
      issue_write  = head.write;
      take_request = !head.purge || purge_last;
    end

    issue_valid               = issue_head && !head.write;
    issue_token               = '0;
    issue_token.kind          = head.purge ? TOKEN_WORD : head.check ? TOKEN_CHECK : TOKEN_FENCE;
    issue_token.last          = head.purge && purge_last;
    issue_token.address       = read_address[17:0];
    issue_token.generation    = head.generation;
    issue_token.epoch         = head.epoch;
    issue_token.stamp         = head.stamp;
    issue_token.purge_buffer  = head.purge_buffer;
    issue_token.old_qty       = head.old_qty;
    issue_token.forward       = issue_read && forward_hit;
    issue_token.forward_index = forward_index;
  end

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      zero_active  <= 1'b1;
      zero_address <= '0;
      zero_pending <= 1'b0;
      write_next   <= 1'b0;
      purge_active <= 1'b0;
      purge_word   <= '0;
      purge_last   <= 1'b0;
    end else begin

      // Zero sweep after reset and after an uncorrectable word
      if (zero_active && !write_next) begin
        zero_address <= zero_address + 1'b1;
        if (&zero_address) zero_active <= 1'b0;
      end
      if (zero_pending && pipeline_empty && !zero_active) begin
        zero_pending <= 1'b0;
        zero_active  <= 1'b1;
      end
      if (stage_valid[COMPARE] && stage[COMPARE].kind != TOKEN_FENCE && compare_error)
        zero_pending <= 1'b1;

      // Write half of a checked update
      write_next <= issue_head && head.check;

      // Purge words
      if (issue_head && head.purge) begin
        purge_word   <= purge_word + 1'b1;
        purge_active <= !purge_last;
        purge_last   <= purge_word == 5'd30;
      end

      // A reset of the clk_eng side drops the purge in progress, because its
      // words would land in the emptied return stream.
      if (return_reset) begin
        purge_active <= 1'b0;
        purge_word   <= '0;
        purge_last   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sram) begin
    if (issue_head && head.check) begin
      write_next_address <= head.address;
      write_next_value   <= head.new_qty;
    end
  end

  // ==========================================================================
  // Bus
  // ==========================================================================

  logic        drive_delay;
  logic [35:0] encode_word;
  logic [35:0] data_delay;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      stage_valid   <= '0;
      pending_valid <= '0;
      bus_address   <= '0;
      bus_select    <= 1'b0;
      bus_write     <= 1'b0;
      drive_delay   <= 1'b0;
      bus_drive     <= 1'b0;
    end else begin
      stage_valid   <= return_reset ? '0 : {stage_valid[STAGES-1:1], issue_valid};
      pending_valid <= {pending_valid[FORWARD_DEPTH:1], issue_write};

      bus_address   <= issue_address;
      bus_select    <= issue_read || issue_write;
      bus_write     <= issue_write;
      drive_delay   <= pending_valid[1];
      bus_drive     <= drive_delay;
    end
  end

  // The forwarded value is picked one cycle after issue, from the write
  // that has moved one place down the pending list since.
  always_ff @(posedge clk_sram) begin
    stage[1] <= issue_token;
    for (int k = 2; k <= STAGES; k++) stage[k] <= stage[k-1];
    stage[2].forward_value <= pending[3'(stage[1].forward_index) + 3'd1].value;

    pending[1] <= '{address: issue_address, value: issue_value};
    for (int k = 2; k <= FORWARD_DEPTH + 1; k++) pending[k] <= pending[k-1];
  end

  // Write data goes out two slots after its address
  sram_ecc_encode encode (
    .write_data (pending[1].value),
    .write_word (encode_word)
  );

  always_ff @(posedge clk_sram) begin
    data_delay     <= encode_word;
    bus_write_data <= data_delay;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [35:0]      read_word;
  logic [5:0]       syndrome;
  logic             odd;
  logic [QTY_W-1:0] word_bits;
  logic [5:0]       word_syndrome;
  logic             word_odd;
  logic [QTY_W-1:0] fixed_data;
  logic             fixed_corrected;
  logic             fixed_uncorrectable;

  always_ff @(posedge clk_sram) read_word <= bus_read_data;

  sram_ecc_syndrome check (
    .read_word (read_word),
    .syndrome  (syndrome),
    .odd       (odd)
  );

  always_ff @(posedge clk_sram) begin
    word_bits     <= read_word[QTY_W-1:0];
    word_syndrome <= syndrome;
    word_odd      <= odd;
  end

  sram_ecc_correct fix (
    .read_bits     (word_bits),
    .syndrome      (word_syndrome),
    .odd           (word_odd),
    .read_data     (fixed_data),
    .corrected     (fixed_corrected),
    .uncorrectable (fixed_uncorrectable)
  );

  // ==========================================================================
  // Compare and return
  // ==========================================================================

  always_ff @(posedge clk_sram) begin
    check_value     <= stage[SYNDROME].forward ? stage[SYNDROME].forward_value : fixed_data;
    check_error     <= !stage[SYNDROME].forward && fixed_uncorrectable;
    check_corrected <= !stage[SYNDROME].forward && fixed_corrected;

    compare_value      <= check_value;
    compare_difference <= (QTY_W + 1)'(stage[CORRECT].old_qty) - (QTY_W + 1)'(check_value);
    compare_mismatch   <= check_value != stage[CORRECT].old_qty;
    compare_error      <= check_error;
    compare_corrected  <= check_corrected;
  end

  logic   mismatch;
  logic   corrected;
  logic   uncorrectable;

  // Forward fields and old_qty are spent by now
  /* verilator lint_off UNUSEDSIGNAL */
  token_t done;
  /* verilator lint_on UNUSEDSIGNAL */

  assign done = stage[COMPARE];

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      return_valid  <= 1'b0;
      mismatch      <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      return_valid  <= 1'b0;
      mismatch      <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;

      if (stage_valid[COMPARE] && !return_reset) begin
        corrected     <= done.kind != TOKEN_FENCE && compare_corrected;
        uncorrectable <= done.kind != TOKEN_FENCE && compare_error;

        case (done.kind)
          TOKEN_CHECK: begin
            return_valid <= compare_error || compare_mismatch;
            mismatch     <= !compare_error && compare_mismatch;
          end
          default:
            return_valid <= 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk_sram) begin
    return_entry.venue        <= done.address[17:15];
    return_entry.instrument   <= done.address[14:6];
    return_entry.side         <= done.address[5];
    return_entry.slot         <= done.address[4:0];
    return_entry.generation   <= done.generation;
    return_entry.epoch        <= done.epoch;
    return_entry.stamp        <= done.stamp;
    return_entry.purge_buffer <= done.purge_buffer;
    return_entry.last         <= done.kind == TOKEN_WORD && done.last;
    return_entry.amount       <= '0;
    return_entry.kind         <= SRET_FENCE_DONE;

    case (done.kind)
      TOKEN_CHECK: begin
        return_entry.kind   <= compare_error ? SRET_UNCORRECTABLE : SRET_CORRECT;
        return_entry.amount <= compare_error ? '0 : compare_difference;
      end
      TOKEN_WORD: begin
        return_entry.kind   <= compare_error ? SRET_UNCORRECTABLE : SRET_PURGE_WORD;
        return_entry.amount <= (QTY_W + 1)'(compare_value);
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Idle and counters
  // ==========================================================================

  logic idle_sram;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) idle_sram <= 1'b0;
    else          idle_sram <= pipeline_empty && !zero_active && !zero_pending && !return_valid
                               && !head_valid && request_valid == '0;
  end

  cda_sync_bit sync_idle (
    .clk (clk_eng),
    .rst (rst_eng),
    .d   (idle_sram),
    .q   (sram_idle)
  );

  logic        counted_request;
  logic        counted_purge_read;
  logic [31:0] count_requests;
  logic [31:0] count_mismatch;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_purge_reads;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      counted_request     <= 1'b0;
      counted_purge_read  <= 1'b0;
      count_requests      <= '0;
      count_mismatch      <= '0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      count_purge_reads   <= '0;
    end else begin
      counted_request    <= take_request;
      counted_purge_read <= issue_head && head.purge;

      if (counted_request)    count_requests      <= count_requests + 1'b1;
      if (mismatch)           count_mismatch      <= count_mismatch + 1'b1;
      if (corrected)          count_corrected     <= count_corrected + 1'b1;
      if (uncorrectable)      count_uncorrectable <= count_uncorrectable + 1'b1;
      if (counted_purge_read) count_purge_reads   <= count_purge_reads + 1'b1;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       access;
  logic       access_write;
  logic [7:0] access_addr;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      access       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      reg_status   <= STATUS_OK;
    end else begin
      access       <= reg_req;
      access_write <= reg_write;
      access_addr  <= reg_addr;

      reg_ack    <= access;
      reg_rdata  <= '0;
      reg_status <= STATUS_OK;
      if (access) begin
        case (access_addr)
          8'h00:   reg_rdata <= {31'b0, idle_sram};
          8'h10:   reg_rdata <= count_requests;
          8'h11:   reg_rdata <= count_mismatch;
          8'h12:   reg_rdata <= count_corrected;
          8'h13:   reg_rdata <= count_uncorrectable;
          8'h14:   reg_rdata <= count_purge_reads;
          default: reg_status <= STATUS_ADDRESS;
        endcase
        if (access_write) reg_status <= STATUS_ADDRESS;
      end
    end
  end

  // reg_wdata is unused because every register of this block is read-only
  logic unused_wdata;
  assign unused_wdata = ^reg_wdata;

endmodule

// ============================================================================
// Two-entry buffer with a registered ready
// ============================================================================

/* verilator lint_off DECLFILENAME */
module sram_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;

  assign in_ready = !hold_valid && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid  <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid  <= hold_valid || in_valid;
      hold_valid <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) out_data <= hold_valid ? hold_data : in_data;
    if (!hold_valid)             hold_data <= in_data;
  end

endmodule
/* verilator lint_on DECLFILENAME */
