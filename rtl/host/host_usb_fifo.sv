// ============================================================================
// host_usb_fifo.sv
// Synchronous 245 FIFO port of the USB bridge
// ============================================================================

// The strobe flops reset asynchronously and the rest synchronously
/* verilator lint_off SYNCASYNCNET */
module host_usb_fifo (
  input  logic       clk,
  input  logic       rst,

  // Pads
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // Byte streams
  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  localparam int DEPTH       = 16;
  localparam int INDEX_W     = 4;
  localparam int RX_HEADROOM = 4;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_OE,
    BUS_READ,
    BUS_TURN,
    BUS_WRITE
  } bus_state_e;

  // ==========================================================================
  // Pad registers
  // ==========================================================================

  logic [7:0] data_in;
  logic       rxf_low;
  logic       txe_low;
  logic [1:0] flags_in;

  // Every bridge output passes 100 delay taps before its flop, because the
  // bridge's shortest clock to output is below the CLKOUT insertion delay.
  cda_in_reg #(.WIDTH(2), .DELAY_TAPS(100)) flag_flops (
    .clk (clk),
    .d   ({usb_txe_n, usb_rxf_n}),
    .q   (flags_in)
  );

  assign rxf_low = !flags_in[0];
  assign txe_low = !flags_in[1];

  logic       oe_low_next;
  logic       rd_low_next;
  logic       wr_low_next;
  logic       drive_next;
  logic [7:0] data_out_next;

  cda_io_reg #(.WIDTH(8), .DELAY_TAPS(100)) data_pads (
    .clk         (clk),
    .out_data    (data_out_next),
    .out_release (!drive_next),
    .in_data     (data_in),
    .pad         (usb_d)
  );

  // The strobe flops are preset by the reset, because the bridge clock may
  // not run yet and the strobes must stay high until it does
  cda_out_reg_preset #(.WIDTH(3)) strobe_flops (
    .clk (clk),
    .rst (rst),
    .d   ({!wr_low_next, !rd_low_next, !oe_low_next}),
    .q   ({usb_wr_n, usb_rd_n, usb_oe_n})
  );

  assign usb_siwu_n = 1'b1;

  // Fabric copies of RD# and WR#, now and one cycle ago
  logic rd_low_now;
  logic rd_low_before;
  logic wr_low_now;
  logic wr_low_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_low_now    <= 1'b0;
      rd_low_before <= 1'b0;
      wr_low_now    <= 1'b0;
      wr_low_before <= 1'b0;
    end else begin
      rd_low_now    <= rd_low_next;
      rd_low_before <= rd_low_now;
      wr_low_now    <= wr_low_next;
      wr_low_before <= wr_low_now;
    end
  end

  // ==========================================================================
  // Receive buffer
  // ==========================================================================

  // RXF# arrives a cycle late, so a byte is counted from RD# of the previous
  // cycle and RXF# at the same edge. Reading stops with four places left for
  // the bytes already on their way.
  logic [7:0]       rx_memory [DEPTH];
  logic [INDEX_W:0] rx_write;
  logic [INDEX_W:0] rx_read;
  logic [INDEX_W:0] rx_used;
  logic             rx_push;
  logic             rx_room;

  assign rx_push  = rd_low_before && rxf_low;
  assign rx_used  = rx_write - rx_read;
  assign rx_room  = rx_used <= (INDEX_W+1)'(DEPTH - RX_HEADROOM);
  assign rx_valid = rx_used != 0;
  assign rx_data  = rx_memory[rx_read[INDEX_W-1:0]];

  always_ff @(posedge clk) begin
    if (rx_push) rx_memory[rx_write[INDEX_W-1:0]] <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_write <= '0;
      rx_read  <= '0;
    end else begin
      if (rx_push)              rx_write <= rx_write + 1'b1;
      if (rx_valid && rx_ready) rx_read  <= rx_read + 1'b1;
    end
  end

  // ==========================================================================
  // Transmit buffer
  // ==========================================================================

  // A byte offered with WR# cannot be withdrawn when TXE# rises at the same
  // edge, and TXE# is seen a cycle late. Writes are therefore spaced every
  // other cycle, and each byte is kept until TXE# shows it taken and resent
  // when it was not.
  logic [7:0]       tx_memory [DEPTH];
  logic [INDEX_W:0] tx_write;
  logic [INDEX_W:0] tx_commit;
  logic [INDEX_W:0] tx_issue;
  logic             tx_taken;
  logic             tx_refused;
  logic             tx_pending;

  assign tx_ready   = (tx_write - tx_commit) != (INDEX_W+1)'(DEPTH);
  assign tx_taken   = wr_low_before && txe_low;
  assign tx_refused = wr_low_before && !txe_low;
  assign tx_pending = tx_issue != tx_write;

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) tx_memory[tx_write[INDEX_W-1:0]] <= tx_data;
  end

  // ==========================================================================
  // Bus sequencer
  // ==========================================================================

  bus_state_e state;
  logic       issue;

  always_comb begin
    oe_low_next   = 1'b0;
    rd_low_next   = 1'b0;
    wr_low_next   = 1'b0;
    drive_next    = 1'b0;
    data_out_next = tx_memory[tx_issue[INDEX_W-1:0]];
    issue         = 1'b0;

    unique case (state)
      BUS_READ_OE: oe_low_next = 1'b1;
      BUS_READ: begin
        oe_low_next = rxf_low && rx_room;
        rd_low_next = rxf_low && rx_room;
      end
      BUS_WRITE: begin
        drive_next  = 1'b1;
        issue       = !wr_low_now && !tx_refused && tx_pending && txe_low;
        wr_low_next = issue;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= BUS_IDLE;
      tx_write  <= '0;
      tx_commit <= '0;
      tx_issue  <= '0;
    end else begin
      if (tx_valid && tx_ready) tx_write  <= tx_write + 1'b1;
      if (tx_taken)             tx_commit <= tx_commit + 1'b1;
      if (tx_refused)           tx_issue  <= tx_commit;
      else if (issue)           tx_issue  <= tx_issue + 1'b1;

      unique case (state)
        BUS_IDLE: begin
          if (tx_pending && txe_low)     state <= BUS_WRITE;
          else if (rxf_low && rx_room)   state <= BUS_READ_OE;
        end
        BUS_READ_OE:                     state <= BUS_READ;
        BUS_READ: begin
          if (!(rxf_low && rx_room))     state <= BUS_TURN;
        end
        BUS_TURN:                        state <= BUS_IDLE;
        BUS_WRITE: begin
          // Leave only with no byte in flight
          if (!wr_low_now && !wr_low_before && !issue
              && (!tx_pending || (!txe_low && rxf_low)))
            state <= BUS_IDLE;
        end
        default:                         state <= BUS_IDLE;
      endcase
    end
  end

endmodule
