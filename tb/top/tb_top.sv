// ============================================================================
// tb_top.sv
// Top-level testbench with pin models around cda_top
// ============================================================================

`timescale 1ps/1ps

// Internal clock and reset names of cda_top read by the monitors
`define TB_CLK_ENG   dut.clk_eng
`define TB_RST_ENG   dut.rst_eng
`define TB_RST_TX    dut.rst_tx
`define TB_RST_SRAM  dut.rst_sram
`define TB_RST_HOST  dut.rst_host
`define TB_RST_RX    dut.rst_rx

// In netlist mode the synthesized netlist drives the pins and the RTL copy
// that the probes read drives its own copies of the outputs
`ifdef TB_NETLIST
`include "netlist_forces.svh"
`define TB_RTL_PIN(name) rtl_``name
`else
`define TB_RTL_PIN(name) name
`endif

// Pin models step their own state in order within one edge, as a device does
/* verilator lint_off BLKSEQ */
module tb_top;

  // ==========================================================================
  // Harness interface
  // ==========================================================================

  import "DPI-C" function int  tb_half_period(input int clock_id, input longint now);
  import "DPI-C" function int  tb_poll(input longint now);
  import "DPI-C" function int  tb_feed_cycle(input int port, input longint now);
  import "DPI-C" function longint tb_sram_read(input int address);
  import "DPI-C" function void tb_sram_write(input int address, input longint data,
                                             input int byte_enable);
  import "DPI-C" function void tb_sram_violation(input longint now, input int kind);
  import "DPI-C" function int  tb_bridge_edge(input longint now, input int oe_n,
                                              input int rd_n, input int wr_n,
                                              input int data);
  import "DPI-C" function void tb_publish_cycle(input int port, input longint now,
                                                input int enable, input int error,
                                                input int data);
  import "DPI-C" function void tb_trace_op(input longint now, input int kind,
                                           input int merge_seq, input int venue,
                                           input int side, input int instrument,
                                           input int price, input int old_qty,
                                           input int new_qty, input int slot,
                                           input int generation, input int epoch,
                                           input int stamp, input int amount,
                                           input int origin, input int record_seq);
  import "DPI-C" function void tb_trace_publish(input longint now, input int port,
                                                input int merge_seq, input int kind,
                                                input int side, input int map,
                                                input int instrument, input int price,
                                                input int quantity);
  import "DPI-C" function void tb_domain_reset(input longint now, input int domain,
                                               input int level);
  import "DPI-C" function void tb_pin_error(input longint now, input int pin);

  localparam int CLOCK_OSCILLATOR = 6;
  localparam int CLOCK_BRIDGE     = 7;

  localparam int DOMAIN_ENG  = 6;
  localparam int DOMAIN_SRAM = 7;
  localparam int DOMAIN_TX   = 8;
  localparam int DOMAIN_HOST = 9;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_25m;

  // Status LEDs and the feed transmit clocks carry nothing to check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  led;
  logic [5:0]  feed_txc;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        reset_n;

  logic [5:0]  feed_rxc;
  logic [23:0] feed_rxd;
  logic [5:0]  feed_rx_ctl;
  logic [23:0] feed_txd;
  logic [5:0]  feed_tx_ctl;

  logic [1:0]  pub_txc;
  logic [7:0]  pub_txd;
  logic [1:0]  pub_tx_ctl;

  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;

  logic        sram_clk;
  logic        sram_clk_fb_out;
  logic        sram_clk_fb_in;
  logic [19:0] sram_a;
  wire  [35:0] sram_dq;
  logic        sram_adv_ld;
  logic        sram_we_n;
  logic        sram_cke_n;
  logic        sram_oe_n;
  logic        sram_ce1_n;
  logic        sram_ce2;
  logic        sram_ce3_n;
  logic [3:0]  sram_bw_n;

  logic        usb_clkout;
  wire  [7:0]  usb_d;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;

  pullup (phy_mdio);

`ifdef TB_NETLIST
  logic [3:0]  rtl_led;
  logic [5:0]  rtl_feed_txc;
  logic [23:0] rtl_feed_txd;
  logic [5:0]  rtl_feed_tx_ctl;
  logic [1:0]  rtl_pub_txc;
  logic [7:0]  rtl_pub_txd;
  logic [1:0]  rtl_pub_tx_ctl;
  logic        rtl_phy_mdc;
  wire         rtl_phy_mdio;
  logic        rtl_phy_reset_n;
  logic        rtl_sram_clk;
  logic        rtl_sram_clk_fb_out;
  logic [19:0] rtl_sram_a;
  wire  [35:0] rtl_sram_dq;
  logic        rtl_sram_adv_ld;
  logic        rtl_sram_we_n;
  logic        rtl_sram_cke_n;
  logic        rtl_sram_oe_n;
  logic        rtl_sram_ce1_n;
  logic        rtl_sram_ce2;
  logic        rtl_sram_ce3_n;
  logic [3:0]  rtl_sram_bw_n;
  wire  [7:0]  rtl_usb_d;
  logic        rtl_usb_rd_n;
  logic        rtl_usb_wr_n;
  logic        rtl_usb_oe_n;
  logic        rtl_usb_siwu_n;

  pullup (rtl_phy_mdio);

  cda_top_gates gates (
    .clk_25m         (clk_25m),
    .reset_n         (reset_n),
    .led             (led),
    .feed_rxc        (feed_rxc),
    .feed_rxd        (feed_rxd),
    .feed_rx_ctl     (feed_rx_ctl),
    .feed_txc        (feed_txc),
    .feed_txd        (feed_txd),
    .feed_tx_ctl     (feed_tx_ctl),
    .pub_txc         (pub_txc),
    .pub_txd         (pub_txd),
    .pub_tx_ctl      (pub_tx_ctl),
    .pub_rxc         (2'b00),
    .pub_rxd         (8'h00),
    .pub_rx_ctl      (2'b00),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (phy_reset_n),
    .sram_clk        (sram_clk),
    .sram_clk_fb_out (sram_clk_fb_out),
    .sram_clk_fb_in  (sram_clk_fb_in),
    .sram_a          (sram_a),
    .sram_dq         (sram_dq),
    .sram_adv_ld     (sram_adv_ld),
    .sram_we_n       (sram_we_n),
    .sram_cke_n      (sram_cke_n),
    .sram_oe_n       (sram_oe_n),
    .sram_ce1_n      (sram_ce1_n),
    .sram_ce2        (sram_ce2),
    .sram_ce3_n      (sram_ce3_n),
    .sram_bw_n       (sram_bw_n),
    .usb_clkout      (usb_clkout),
    .usb_d           (usb_d),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n)
  );
`endif

  cda_top dut (
    .clk_25m         (clk_25m),
    .reset_n         (reset_n),
    .led             (`TB_RTL_PIN(led)),
    .feed_rxc        (feed_rxc),
    .feed_rxd        (feed_rxd),
    .feed_rx_ctl     (feed_rx_ctl),
    .feed_txc        (`TB_RTL_PIN(feed_txc)),
    .feed_txd        (`TB_RTL_PIN(feed_txd)),
    .feed_tx_ctl     (`TB_RTL_PIN(feed_tx_ctl)),
    .pub_txc         (`TB_RTL_PIN(pub_txc)),
    .pub_txd         (`TB_RTL_PIN(pub_txd)),
    .pub_tx_ctl      (`TB_RTL_PIN(pub_tx_ctl)),
    .pub_rxc         (2'b00),
    .pub_rxd         (8'h00),
    .pub_rx_ctl      (2'b00),
    .phy_mdc         (`TB_RTL_PIN(phy_mdc)),
    .phy_mdio        (`TB_RTL_PIN(phy_mdio)),
    .phy_reset_n     (`TB_RTL_PIN(phy_reset_n)),
    .sram_clk        (`TB_RTL_PIN(sram_clk)),
    .sram_clk_fb_out (`TB_RTL_PIN(sram_clk_fb_out)),
    .sram_clk_fb_in  (sram_clk_fb_in),
    .sram_a          (`TB_RTL_PIN(sram_a)),
    .sram_dq         (`TB_RTL_PIN(sram_dq)),
    .sram_adv_ld     (`TB_RTL_PIN(sram_adv_ld)),
    .sram_we_n       (`TB_RTL_PIN(sram_we_n)),
    .sram_cke_n      (`TB_RTL_PIN(sram_cke_n)),
    .sram_oe_n       (`TB_RTL_PIN(sram_oe_n)),
    .sram_ce1_n      (`TB_RTL_PIN(sram_ce1_n)),
    .sram_ce2        (`TB_RTL_PIN(sram_ce2)),
    .sram_ce3_n      (`TB_RTL_PIN(sram_ce3_n)),
    .sram_bw_n       (`TB_RTL_PIN(sram_bw_n)),
    .usb_clkout      (usb_clkout),
    .usb_d           (`TB_RTL_PIN(usb_d)),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (`TB_RTL_PIN(usb_rd_n)),
    .usb_wr_n        (`TB_RTL_PIN(usb_wr_n)),
    .usb_oe_n        (`TB_RTL_PIN(usb_oe_n)),
    .usb_siwu_n      (`TB_RTL_PIN(usb_siwu_n))
  );

  // ==========================================================================
  // Oscillator, bridge clock and board reset
  // ==========================================================================

  // Every half period comes from the harness, which dithers whole picoseconds
  // so that a drift of a few ppm is kept exactly over a long run. Only a
  // stopped feed clock gets zero, and that case waits instead of delaying.
  /* verilator lint_off ZERODLY */
  initial begin
    clk_25m = 1'b0;
    forever begin
      #(tb_half_period(CLOCK_OSCILLATOR, $time));
      clk_25m = ~clk_25m;
    end
  end

  initial begin
    usb_clkout = 1'b0;
    forever begin
      #(tb_half_period(CLOCK_BRIDGE, $time));
      usb_clkout = ~usb_clkout;
    end
  end

  // Harness poll, every oscillator edge
  logic [1:0] poll_result;

  initial reset_n = 1'b0;

  always @(clk_25m) begin
    poll_result = 2'(tb_poll($time));
    reset_n     = poll_result[1];
    if (poll_result[0]) $finish;
  end

  // Idle outputs, checked once the board reset has been released for 10 us
  localparam int PIN_FEED_TX   = 0;
  localparam int PIN_PHY_RESET = 1;
  localparam int PIN_SIWU      = 3;
  localparam int PIN_TXC       = 4;

  longint released_at;

  // A loss of PLL lock resets the PHYs, so it restarts the wait as well
  always @(posedge clk_25m) begin
    if (!reset_n || !dut.pll_locked) begin
      released_at = $time;
    end else if ($time - released_at > 64'd10_000_000) begin
      if (feed_tx_ctl != 6'd0 || feed_txd != 24'd0) tb_pin_error($time, PIN_FEED_TX);
      if (!usb_siwu_n)  tb_pin_error($time, PIN_SIWU);
    end
  end

  // Every TXC runs through every domain reset, so each one moves between two
  // oscillator edges (five of its periods)
  for (genvar k = 0; k < 8; k++) begin : txc_watch
    logic        clock;
    int unsigned edges = 0;
    int unsigned seen  = 0;

    assign clock = k < 6 ? feed_txc[k % 6] : pub_txc[k % 2];

    always @(posedge clock) edges++;

    always @(posedge clk_25m) begin
      if (reset_n && $time - released_at > 64'd10_000_000 && edges == seen)
        tb_pin_error($time, PIN_TXC);
      seen = edges;
    end
  end

  // ==========================================================================
  // Feed PHYs
  // ==========================================================================

  // Data leaves on the edges of the PHY's own clock and RXC follows 2 ns
  // later, as an RGMII-ID PHY does. A stopped clock returns a zero half period
  // and is polled again every 100 ns.
  for (genvar port = 0; port < 6; port++) begin : feed_phy
    logic       phy_clock = 1'b0;
    logic [3:0] data;
    logic       control;
    logic [3:0] high_nibble;
    logic       fall_control;
    logic [9:0] cycle;
    int         half;

    initial begin
      forever begin
        half = tb_half_period(port, $time);
        if (half == 0) begin
          #100000;
        end else begin
          #(half);
          phy_clock = ~phy_clock;
        end
      end
    end

    /* verilator lint_on ZERODLY */

    always @(phy_clock) feed_rxc[port] <= #2000 phy_clock;

    always @(phy_clock) begin
      if (phy_clock) begin
        cycle = 10'(tb_feed_cycle(port, $time));
        data         <= cycle[3:0];
        control      <= cycle[8];
        high_nibble  <= cycle[7:4];
        fall_control <= cycle[8] ^ cycle[9];
      end else begin
        data    <= high_nibble;
        control <= fall_control;
      end
    end

    assign feed_rxd[4*port +: 4] = data;
    assign feed_rx_ctl[port]     = control;
  end

  // ==========================================================================
  // SRAM, 1M x 36 pipelined NoBL
  // ==========================================================================

  localparam longint SRAM_SETUP_PS = 1500;
  localparam int SRAM_HOLD_PS    = 500;
  localparam int SRAM_HOLD_OUT   = 1000;
  localparam int SRAM_CLOCK_OUT  = 3200;
  localparam int SRAM_FEEDBACK   = 1000;

  localparam int VIOLATION_SETUP = 0;
  localparam int VIOLATION_HOLD  = 1;

  always @(sram_clk_fb_out) sram_clk_fb_in <= #SRAM_FEEDBACK sram_clk_fb_out;

  // The pins are modelled without delay, so the clock at the SRAM is delayed
  // instead, by the pad and trace delay of the read path (clock and reset
  // plan, SRAM budget). That puts the read data in the capture window of the
  // input flops three clk_sram edges after the address leaves.
  localparam int SRAM_CLOCK_DELAY = 3200;

  logic sram_clk_at_part;

  always @(sram_clk) sram_clk_at_part <= #SRAM_CLOCK_DELAY sram_clk;

  // Every pin reaches the SRAM with the same board delay as its clock, so a
  // change at the instant of an edge was launched by that edge and the SRAM
  // takes the value from before it. Only changes strictly inside the setup or
  // hold window are violations.
  logic [29:0] sram_control;
  logic [29:0] sram_control_last;
  logic [29:0] sram_control_before;
  logic [35:0] sram_data_last;
  logic [35:0] sram_data_before;
  longint      sram_control_change;
  longint      sram_data_change;

  assign sram_control = {sram_a, sram_adv_ld, sram_we_n, sram_cke_n, sram_ce1_n,
                         sram_ce2, sram_ce3_n, sram_bw_n};

  initial begin
    sram_control_change = 0;
    sram_data_change    = 0;
    sram_control_last   = '0;
    sram_data_last      = '0;
  end

  // The change monitors watch the pins as plain events
  /* verilator lint_off SYNCASYNCNET */
  always @(sram_control) begin
    sram_control_before = sram_control_last;
    sram_control_last   = sram_control;
    sram_control_change = $time;
  end

  always @(sram_dq) begin
    sram_data_before = sram_data_last;
    sram_data_last   = sram_dq;
    sram_data_change = $time;
  end
  /* verilator lint_on SYNCASYNCNET */

  // Pipeline, stage 0 sampled at this edge, stage 2 completes
  typedef struct packed {
    logic        active;
    logic        write;
    logic [19:0] address;
    logic [3:0]  byte_enable;
  } sram_access_t;

  sram_access_t sram_stage [3];
  logic [19:0]  sram_burst_base;
  logic [1:0]   sram_burst_count;
  logic         sram_burst_write;
  logic [3:0]   sram_burst_bytes;
  logic         sram_burst_active;

  logic [35:0]  sram_dq_out;
  logic         sram_dq_enable;
  longint       sram_edge;
  logic [35:0]  sram_write_data;
  logic [35:0]  sram_read_word;

  // Sampled pins
  logic [29:0]  sample;
  logic [19:0]  sample_address;
  logic         sample_load_n;
  logic         sample_write_n;
  logic         sample_enable_n;
  logic         sample_select;
  logic [3:0]   sample_bytes_n;

  initial begin
    for (int stage = 0; stage < 3; stage++) sram_stage[stage] = '0;
    sram_burst_active = 1'b0;
    sram_dq_enable    = 1'b0;
  end

  assign sram_dq = (sram_dq_enable && !sram_oe_n) ? sram_dq_out : 'z;

  always @(posedge sram_clk_at_part) begin
    sram_edge = $time;
    sample    = sram_control_change == sram_edge ? sram_control_before : sram_control;
    {sample_address, sample_load_n, sample_write_n, sample_enable_n} = sample[29:7];
    sample_select  = !sample[6] && sample[5] && !sample[4];
    sample_bytes_n = sample[3:0];

    // Setup of address and control
    if (sram_control_change != 0 && sram_edge != sram_control_change &&
        sram_edge - sram_control_change < SRAM_SETUP_PS)
      tb_sram_violation(sram_edge, VIOLATION_SETUP);

    if (!sample_enable_n) begin

      // Command decode
      sram_stage[2] = sram_stage[1];
      sram_stage[1] = sram_stage[0];
      sram_stage[0] = '0;
      if (!sample_load_n) begin
        sram_burst_active = sample_select;
        if (sram_burst_active) begin
          sram_burst_base  = sample_address;
          sram_burst_count = 2'd0;
          sram_burst_write = !sample_write_n;
          sram_burst_bytes = ~sample_bytes_n;
          sram_stage[0]    = '{1'b1, !sample_write_n, sample_address, ~sample_bytes_n};
        end
      end else if (sram_burst_active) begin
        sram_burst_count = sram_burst_count + 2'd1;
        sram_stage[0] = '{1'b1, sram_burst_write,
                          {sram_burst_base[19:2], sram_burst_base[1:0] + sram_burst_count},
                          sram_burst_write ? ~sample_bytes_n : sram_burst_bytes};
      end

      // Write data two edges after its address
      if (sram_stage[2].active && sram_stage[2].write) begin
        if (sram_data_change != 0 && sram_edge != sram_data_change &&
            sram_edge - sram_data_change < SRAM_SETUP_PS)
          tb_sram_violation(sram_edge, VIOLATION_SETUP);
        sram_write_data = sram_data_change == sram_edge ? sram_data_before : sram_dq;
        tb_sram_write({12'd0, sram_stage[2].address}, {28'd0, sram_write_data},
                      {28'd0, sram_stage[2].byte_enable});
      end

      // Read data leaves after the next edge and holds past the one after, so
      // it is captured at the same edge as write data would be. Garbage is
      // driven between the hold time and the clock-to-out time.
      if (sram_stage[1].active && !sram_stage[1].write) begin
        sram_read_word = 36'(tb_sram_read({12'd0, sram_stage[1].address}));
        sram_dq_enable <= #SRAM_HOLD_OUT 1'b1;
        sram_dq_out    <= #SRAM_HOLD_OUT ~sram_dq_out;
        sram_dq_out    <= #SRAM_CLOCK_OUT sram_read_word;
      end else begin
        sram_dq_enable <= #SRAM_HOLD_OUT 1'b0;
      end
    end

    // Hold of address, control and write data
    #(SRAM_HOLD_PS);
    if (sram_control_change > sram_edge)
      tb_sram_violation(sram_edge, VIOLATION_HOLD);
    if (sram_stage[2].active && sram_stage[2].write && sram_data_change > sram_edge)
      tb_sram_violation(sram_edge, VIOLATION_HOLD);
  end

  // ==========================================================================
  // USB bridge, FT232H-class synchronous 245 FIFO
  // ==========================================================================

  localparam int BRIDGE_CLOCK_OUT = 5000;

  logic [7:0] bridge_data;
  logic [9:0] bridge_result;

  initial begin
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b1;
    bridge_data = 8'h00;
  end

  assign usb_d = usb_oe_n ? 'z : bridge_data;

  always @(posedge usb_clkout) begin
    bridge_result = 10'(tb_bridge_edge($time, {31'd0, usb_oe_n}, {31'd0, usb_rd_n},
                                   {31'd0, usb_wr_n}, {24'd0, usb_d}));
    bridge_data <= #BRIDGE_CLOCK_OUT bridge_result[7:0];
    usb_rxf_n   <= #BRIDGE_CLOCK_OUT bridge_result[8];
    usb_txe_n   <= #BRIDGE_CLOCK_OUT bridge_result[9];
  end

  // ==========================================================================
  // Publish receivers
  // ==========================================================================

  // TXC is shifted by 90 degrees, so both edges fall inside the data eye
  for (genvar port = 0; port < 2; port++) begin : publish_phy
    logic [3:0] low_nibble;
    logic       enable;

    always @(posedge pub_txc[port]) begin
      low_nibble = pub_txd[4*port +: 4];
      enable     = pub_tx_ctl[port];
    end

    always @(negedge pub_txc[port]) begin
      tb_publish_cycle(port, $time, {31'd0, enable},
                       {31'd0, enable ^ pub_tx_ctl[port]},
                       {24'd0, pub_txd[4*port +: 4], low_nibble});
    end
  end

  // ==========================================================================
  // Trace monitors
  // ==========================================================================

  always @(posedge `TB_CLK_ENG) begin
    if (dut.trace_op_valid) begin
      tb_trace_op($time, {29'd0, dut.trace_op.kind}, {16'd0, dut.trace_op.merge_seq},
                  {29'd0, dut.trace_op.venue}, {31'd0, dut.trace_op.side},
                  {23'd0, dut.trace_op.instrument}, {4'd0, dut.trace_op.price},
                  {4'd0, dut.trace_op.old_qty}, {4'd0, dut.trace_op.new_qty},
                  {27'd0, dut.trace_op.slot}, {28'd0, dut.trace_op.generation},
                  {28'd0, dut.trace_op.epoch}, {20'd0, dut.trace_op.stamp},
                  dut.trace_op.amount, {30'd0, dut.trace_op.origin},
                  dut.trace_record_seq);
    end
    for (int port = 0; port < 2; port++) begin
      if (dut.trace_pub_valid[port])
        tb_trace_publish($time, port, {16'd0, dut.trace_pub_seq[port]},
                         {30'd0, dut.trace_pub_delta[port].kind},
                         {31'd0, dut.trace_pub_delta[port].side},
                         {26'd0, dut.trace_pub_delta[port].map},
                         {23'd0, dut.trace_pub_delta[port].instrument},
                         {4'd0, dut.trace_pub_delta[port].price},
                         {1'b0, dut.trace_pub_delta[port].quantity});
    end
  end

  // ==========================================================================
  // Stage probes, long runs only
  // ==========================================================================

  import "DPI-C" function void tb_probe_pop(input longint now, input int port,
                                            input int record_seq);
  import "DPI-C" function void tb_probe_engine(input longint now, input int merge_seq);
  import "DPI-C" function void tb_probe_completion(input longint now, input int merge_seq,
                                                   input int accepted);

  localparam logic [2:0] OP_UPDATE = 3'd0;

  bit probes_on;

  initial probes_on = $test$plusargs("long");

  for (genvar port = 0; port < 6; port++) begin : pop_probe
    always @(posedge `TB_CLK_ENG) begin
      if (probes_on && dut.rec_valid[port] && dut.rec_ready[port])
        tb_probe_pop($time, port, dut.rec[port].record_seq);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : engine_probe
    always @(posedge `TB_CLK_ENG) begin
      if (probes_on && dut.op_valid[side] && dut.op_ready[side] && dut.op.kind == OP_UPDATE)
        tb_probe_engine($time, {16'd0, dut.op.merge_seq});
      if (probes_on && dut.comp_valid[side] && dut.comp[side].kind == OP_UPDATE)
        tb_probe_completion($time, {16'd0, dut.comp[side].merge_seq},
                            {31'd0, dut.comp_ready[side]});
    end
  end

  // Domain resets, as seen inside the design
  always @(`TB_RST_ENG)  tb_domain_reset($time, DOMAIN_ENG,  {31'd0, `TB_RST_ENG});
  always @(`TB_RST_SRAM) tb_domain_reset($time, DOMAIN_SRAM, {31'd0, `TB_RST_SRAM});
  always @(`TB_RST_TX)   tb_domain_reset($time, DOMAIN_TX,   {31'd0, `TB_RST_TX});
  always @(`TB_RST_HOST) tb_domain_reset($time, DOMAIN_HOST, {31'd0, `TB_RST_HOST});

  for (genvar port = 0; port < 6; port++) begin : feed_reset
    always @(`TB_RST_RX[port]) tb_domain_reset($time, port, {31'd0, `TB_RST_RX[port]});
  end


  // ==========================================================================
  // PHY management
  // ==========================================================================

  import "DPI-C" function int  tb_mdio_edge(input longint now, input int mdc, input int mdio,
                                            input int released);
  import "DPI-C" function void tb_mdio_error(input longint now, input int kind,
                                             input longint value);
  import "DPI-C" function void tb_phy_reset(input longint now, input int level);

  localparam int MDIO_SETUP_HOLD  = 0;
  localparam int MDIO_CONTENTION  = 1;
  localparam int MDIO_IDLE_DRIVEN = 2;
  localparam int MDC_STUCK_HIGH   = 3;

  // The PHYs share MDC and MDIO and answer a read after each rising edge
  // with the 300 ns delay that clause 22 allows at most
  localparam int     MDIO_PHY_DELAY  = 300000;
  localparam longint MDIO_MARGIN_PS  = 250000;

  logic   mdio_phy_drive = 1'b0;
  logic   mdio_phy_bit   = 1'b1;
  logic   mdio_answer_drive;
  logic   mdio_answer_bit;
  logic [1:0] mdio_answer;
  longint mdio_change    = 0;
  longint mdc_rise       = 0;
  longint mdc_edge       = 0;

  assign phy_mdio = mdio_phy_drive ? mdio_phy_bit : 1'bz;

  always @(phy_mdc) begin
    mdc_edge    = $time;
    mdio_answer = 2'(tb_mdio_edge($time, {31'd0, phy_mdc}, {31'd0, phy_mdio},
                                  {31'd0, dut.mdio_release}));
    if (phy_mdc) begin
      if (!dut.mdio_release && mdio_change != 0 && $time - mdio_change < MDIO_MARGIN_PS)
        tb_mdio_error($time, MDIO_SETUP_HOLD, $time - mdio_change);
      mdc_rise = $time;
      mdio_answer_drive = mdio_answer[1];
      mdio_answer_bit   = mdio_answer[0];
      mdio_phy_drive <= #(MDIO_PHY_DELAY) mdio_answer_drive;
      mdio_phy_bit   <= #(MDIO_PHY_DELAY) mdio_answer_bit;
    end
  end

  // MDIO driven by the appliance keeps its setup and hold at the PHY
  always @(phy_mdio) begin
    if (!dut.mdio_release) begin
      if (mdc_rise != 0 && $time - mdc_rise < MDIO_MARGIN_PS)
        tb_mdio_error($time, MDIO_SETUP_HOLD, $time - mdc_rise);
      mdio_change = $time;
    end
  end

  always @(mdio_phy_drive or dut.mdio_release) begin
    if (mdio_phy_drive && !dut.mdio_release) tb_mdio_error($time, MDIO_CONTENTION, 0);
  end

  // Between frames MDC is low and MDIO released. The appliance may drive
  // MDIO for up to one bit time before the first rising edge of a frame.
  longint mdio_driven_since = 0;

  always @(dut.mdio_release) if (!dut.mdio_release) mdio_driven_since = $time;

  always @(posedge clk_25m) begin
    if (reset_n && $time - mdc_edge > 64'd1_000_000) begin
      if (phy_mdc) tb_mdio_error($time, MDC_STUCK_HIGH, $time - mdc_edge);
      if (!dut.mdio_release && $time - mdio_driven_since > 64'd1_000_000)
        tb_mdio_error($time, MDIO_IDLE_DRIVEN, $time - mdc_edge);
    end
  end

  // phy_reset_n follows the board reset, PLL lock and PHY_RESET within a few
  // clk_tx cycles, and nothing else
  logic phy_reset_expected;
  int   phy_reset_wrong = 0;

  assign phy_reset_expected = !reset_n || !dut.pll_locked || dut.phy_reset_request;

  always @(posedge clk_25m) begin
    if (phy_reset_n != phy_reset_expected) phy_reset_wrong = 0;
    else if (++phy_reset_wrong == 5)       tb_pin_error($time, PIN_PHY_RESET);
  end

  always @(phy_reset_n) tb_phy_reset($time, {31'd0, phy_reset_n});

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  import "DPI-C" function int  tb_top_force(input longint now);
  import "DPI-C" function void tb_top_reset(input longint now, input int domain,
                                            input int level);
  import "DPI-C" function void tb_watch_op(input longint now, input int kind,
                                           input int merge_seq, input int origin,
                                           input int side, input int instrument);
  import "DPI-C" function void tb_watch_delta(input longint now, input int port,
                                              input int merge_seq, input int kind,
                                              input int side, input int map,
                                              input int instrument, input int quantity);
  import "DPI-C" function void tb_watch_request(input longint now, input int source,
                                                input int kind, input int venue,
                                                input int side, input int instrument,
                                                input int slot, input int bit_set,
                                                input int new_qty);

  import "DPI-C" function void tb_return_peak(input int used);

  localparam int DOMAIN_BOARD = 10;

  // Board reset, host reset and PLL lock forced from the harness. The host
  // domain has no DOMAIN_RESET bit, so its synchronizer is set directly and
  // releases on three clk_host edges as it does after the pin.
  logic [2:0] force_request;
  logic [2:0] force_applied = 3'b000;

  always @(clk_25m) begin
    force_request = 3'(tb_top_force($time));
    if (force_request[0] && !force_applied[0]) force reset_n = 1'b0;
    if (!force_request[0] && force_applied[0]) release reset_n;
    if (force_request[1] && !force_applied[1]) force dut.clocks.host_reset.stages = 3'b111;
    if (!force_request[1] && force_applied[1]) release dut.clocks.host_reset.stages;
    if (force_request[2] && !force_applied[2]) force dut.clocks.pll.locked = 1'b0;
    if (!force_request[2] && force_applied[2]) release dut.clocks.pll.locked;
`ifdef TB_NETLIST
    if (force_request[1] && !force_applied[1]) `TB_NETLIST_FORCE_HOST
    if (!force_request[1] && force_applied[1]) `TB_NETLIST_RELEASE_HOST
    if (force_request[2] && !force_applied[2]) `TB_NETLIST_FORCE_LOCK ;
    if (!force_request[2] && force_applied[2]) `TB_NETLIST_RELEASE_LOCK ;
`endif
    force_applied = force_request;
  end

  import "DPI-C" function void tb_led(input int value);

  always @(led) tb_led({28'd0, led});

  always @(reset_n) tb_top_reset($time, DOMAIN_BOARD, {31'd0, !reset_n});

  // DOMAIN_RESET requests as the host registers issue them, so that every
  // domain reset can be traced to its cause
  import "DPI-C" function void tb_domain_request(input longint now, input int bits);

  always @(posedge usb_clkout) begin
    if (!`TB_RST_HOST && dut.domain_reset != 9'd0)
      tb_domain_request($time, {23'd0, dut.domain_reset});
  end
  always @(`TB_RST_ENG)  tb_top_reset($time, DOMAIN_ENG,  {31'd0, `TB_RST_ENG});
  always @(`TB_RST_SRAM) tb_top_reset($time, DOMAIN_SRAM, {31'd0, `TB_RST_SRAM});
  always @(`TB_RST_TX)   tb_top_reset($time, DOMAIN_TX,   {31'd0, `TB_RST_TX});
  always @(`TB_RST_HOST) tb_top_reset($time, DOMAIN_HOST, {31'd0, `TB_RST_HOST});

  for (genvar port = 0; port < 6; port++) begin : feed_reset_watch
    always @(`TB_RST_RX[port]) tb_top_reset($time, port, {31'd0, `TB_RST_RX[port]});
  end

  // Ops, deltas and SRAM requests, counted for the register checks
  always @(posedge `TB_CLK_ENG) begin
    if (dut.trace_op_valid)
      tb_watch_op($time, {29'd0, dut.trace_op.kind}, {16'd0, dut.trace_op.merge_seq},
                  {30'd0, dut.trace_op.origin}, {31'd0, dut.trace_op.side},
                  {23'd0, dut.trace_op.instrument});
    for (int port = 0; port < 2; port++) begin
      if (dut.trace_pub_valid[port])
        tb_watch_delta($time, port, {16'd0, dut.trace_pub_seq[port]},
                       {24'd0, 8'(dut.trace_pub_delta[port].kind)},
                       {31'd0, dut.trace_pub_delta[port].side},
                       {26'd0, dut.trace_pub_delta[port].map},
                       {16'd0, 16'(dut.trace_pub_delta[port].instrument)},
                       32'(dut.trace_pub_delta[port].quantity));
    end
  end

  for (genvar source = 0; source < 3; source++) begin : request_watch
    always @(posedge `TB_CLK_ENG) begin
      if (dut.sram.g_request[source].fifo.write_valid && dut.sram.g_request[source].fifo.write_ready)
        tb_watch_request($time, source, {30'd0, dut.sram.g_request[source].slice_request.kind},
                         {29'd0, dut.sram.g_request[source].slice_request.venue},
                         {31'd0, dut.sram.g_request[source].slice_request.side},
                         {23'd0, dut.sram.g_request[source].slice_request.instrument},
                         {27'd0, dut.sram.g_request[source].slice_request.slot},
                         {31'd0, dut.sram.g_request[source].slice_request.bit_set},
                         {4'd0, dut.sram.g_request[source].slice_request.new_qty});
    end
  end

  import "DPI-C" function void tb_watch_taken(input int source, input int kind,
                                              input int venue, input int side,
                                              input int instrument);

  for (genvar source = 0; source < 3; source++) begin : request_taken_watch
    always @(posedge dut.clk_sram) begin
      if (dut.sram.request_valid[source] && dut.sram.request_ready[source])
        tb_watch_taken(source, {30'd0, dut.sram.request[source].kind},
                       {29'd0, dut.sram.request[source].venue},
                       {31'd0, dut.sram.request[source].side},
                       {23'd0, dut.sram.request[source].instrument});
    end
  end

  // Return FIFO fill, to show how near the credit limit a run came
  int return_peak = 0;

  always @(posedge dut.clk_sram) begin
    if (32'(dut.sram.return_used) > return_peak) begin
      return_peak = 32'(dut.sram.return_used);
      tb_return_peak(return_peak);
    end
  end

  // Venue states, and the state each venue event met in clk_eng
  import "DPI-C" function void tb_venue_event(input longint now, input int event_kind,
                                              input int venues, input int states);

  localparam int EVENT_STATE         = 0;
  localparam int EVENT_ENABLE_CLEAR  = 1;
  localparam int EVENT_ENABLE_SET    = 2;
  localparam int EVENT_FAULT         = 3;
  localparam int EVENT_MARKER        = 4;
  localparam int EVENT_PORT_FAULT    = 9;

  logic [17:0] venue_state_seen  = '0;
  logic [5:0]  venue_enable_seen = '0;
  logic [5:0]  port_fault_seen   = '0;

  always @(posedge `TB_CLK_ENG) begin
    if (!`TB_RST_ENG) begin
      if (dut.venue_state != venue_state_seen)
        tb_venue_event($time, EVENT_STATE, 32'h3f, {14'd0, dut.venue_state});
      if ((venue_enable_seen & ~dut.venue_enable) != 6'd0)
        tb_venue_event($time, EVENT_ENABLE_CLEAR, {26'd0, venue_enable_seen & ~dut.venue_enable},
                       {14'd0, dut.venue_state});
      if ((~venue_enable_seen & dut.venue_enable) != 6'd0)
        tb_venue_event($time, EVENT_ENABLE_SET, {26'd0, ~venue_enable_seen & dut.venue_enable},
                       {14'd0, dut.venue_state});
      if (dut.host_fault != 6'd0)
        tb_venue_event($time, EVENT_FAULT, {26'd0, dut.host_fault}, {14'd0, dut.venue_state});
      if ((dut.port_fault & ~port_fault_seen) != 6'd0)
        tb_venue_event($time, EVENT_PORT_FAULT, {26'd0, dut.port_fault & ~port_fault_seen},
                       {14'd0, dut.venue_state});
      if (dut.marker_valid)
        tb_venue_event($time, EVENT_MARKER + 32'(dut.marker_kind) - 1,
                       32'd1 << dut.marker_venue, {14'd0, dut.venue_state} | 32'(dut.port_fault) << 24);
    end
    venue_state_seen  = dut.venue_state;
    venue_enable_seen = dut.venue_enable;
    port_fault_seen   = dut.port_fault;
  end

  // --------------------------------------------------------------------------
  // First cycles after a release
  // --------------------------------------------------------------------------

  localparam int CHANNEL_FIFO = 4;

  for (genvar port = 0; port < 6; port++) begin : feed_release
    tb_release_watch #(.DOMAIN(port), .CHANNEL(0)) frame (
      .clk (feed_rxc[port]), .reset (`TB_RST_RX[port]),
      .offered (feed_rx_ctl[port]), .accepted (1'b0)
    );
  end

  tb_release_watch #(.DOMAIN(DOMAIN_ENG), .CHANNEL(0)) eng_bid (
    .clk (`TB_CLK_ENG), .reset (`TB_RST_ENG),
    .offered (dut.op_valid[0]), .accepted (dut.op_valid[0] && dut.op_ready[0])
  );
  tb_release_watch #(.DOMAIN(DOMAIN_ENG), .CHANNEL(1)) eng_ask (
    .clk (`TB_CLK_ENG), .reset (`TB_RST_ENG),
    .offered (dut.op_valid[1]), .accepted (dut.op_valid[1] && dut.op_ready[1])
  );

  for (genvar source = 0; source < 3; source++) begin : sram_release
    tb_release_watch #(.DOMAIN(DOMAIN_SRAM), .CHANNEL(source)) engine_side (
      .clk (`TB_CLK_ENG), .reset (`TB_RST_SRAM),
      .offered (dut.sreq_valid[source]),
      .accepted (dut.sreq_valid[source] && dut.sreq_ready[source])
    );
    tb_release_watch #(.DOMAIN(DOMAIN_SRAM), .CHANNEL(CHANNEL_FIFO + source)) fifo_side (
      .clk (`TB_CLK_ENG), .reset (`TB_RST_SRAM),
      .offered (dut.sram.g_request[source].fifo.write_valid),
      .accepted (dut.sram.g_request[source].fifo.write_valid &&
                 dut.sram.g_request[source].fifo.write_ready)
    );
  end

  for (genvar port = 0; port < 2; port++) begin : publish_release
    tb_release_watch #(.DOMAIN(DOMAIN_TX), .CHANNEL(port)) delta (
      .clk (`TB_CLK_ENG), .reset (`TB_RST_TX),
      .offered (dut.pub_valid[port]), .accepted (dut.pub_valid[port] && dut.pub_ready[port])
    );
  end

  tb_release_watch #(.DOMAIN(DOMAIN_HOST), .CHANNEL(0)) command_byte (
    .clk (usb_clkout), .reset (`TB_RST_HOST),
    .offered (!usb_rxf_n), .accepted (!usb_rxf_n && !usb_rd_n && !usb_oe_n)
  );

  // --------------------------------------------------------------------------
  // Crossings refuse transfers while the other side is in reset
  // --------------------------------------------------------------------------

  // Identifiers name the crossing in the harness: feed FIFO write 0 to 5,
  // read 6 to 11, feed register answer 12 to 17, feed register request 18
  // to 23, then the single crossings from 24 on.
  for (genvar port = 0; port < 6; port++) begin : feed_crossing
    tb_cross_watch #(.ID(port)) fifo_write (
      .clk (feed_rxc[port]), .other_reset (`TB_RST_ENG),
      .transfer (dut.feed[port].port.fifo.write_commit && !dut.feed[port].port.fifo.write_reset)
    );
    tb_cross_watch #(.ID(6 + port)) fifo_read (
      .clk (`TB_CLK_ENG), .other_reset (`TB_RST_RX[port]),
      .transfer (dut.rec_valid[port] && dut.rec_ready[port])
    );
    tb_cross_watch #(.ID(12 + port)) register_answer (
      .clk (usb_clkout), .other_reset (`TB_RST_RX[port]),
      .transfer (dut.feed[port].crossing.host_ack && dut.feed[port].crossing.host_status == 2'd0)
    );
    tb_cross_watch #(.ID(18 + port)) register_request (
      .clk (feed_rxc[port]), .other_reset (`TB_RST_HOST),
      .transfer (dut.feed[port].crossing.reg_req)
    );
  end

  for (genvar port = 0; port < 2; port++) begin : publish_crossing
    tb_cross_watch #(.ID(24 + port)) fifo_write (
      .clk (`TB_CLK_ENG), .other_reset (`TB_RST_TX),
      .transfer (dut.pub_valid[port] && dut.pub_ready[port])
    );
    tb_cross_watch #(.ID(26 + port)) fifo_read (
      .clk (dut.clk_tx), .other_reset (`TB_RST_ENG),
      .transfer (dut.publish[port].port.core.read_valid && dut.publish[port].port.core.read_ready)
    );
  end

  for (genvar source = 0; source < 3; source++) begin : request_crossing
    tb_cross_watch #(.ID(28 + source)) fifo_write (
      .clk (`TB_CLK_ENG), .other_reset (`TB_RST_SRAM),
      .transfer (dut.sram.g_request[source].fifo.write_valid &&
                 dut.sram.g_request[source].fifo.write_ready)
    );
    tb_cross_watch #(.ID(31 + source)) fifo_read (
      .clk (dut.clk_sram), .other_reset (`TB_RST_ENG),
      .transfer (dut.sram.request_valid[source] && dut.sram.request_ready[source])
    );
  end

  tb_cross_watch #(.ID(34)) return_write (
    .clk (dut.clk_sram), .other_reset (`TB_RST_ENG),
    .transfer (dut.sram.return_valid && !dut.sram.return_fifo.write_side_reset)
  );
  tb_cross_watch #(.ID(35)) return_read (
    .clk (`TB_CLK_ENG), .other_reset (`TB_RST_SRAM),
    .transfer (dut.sram.returned_valid && dut.sram.returned_ready)
  );

  tb_cross_watch #(.ID(36)) eng_answer (
    .clk (usb_clkout), .other_reset (`TB_RST_ENG),
    .transfer (dut.eng_crossing.host_ack && dut.eng_crossing.host_status == 2'd0)
  );
  tb_cross_watch #(.ID(37)) sram_answer (
    .clk (usb_clkout), .other_reset (`TB_RST_SRAM),
    .transfer (dut.sram_crossing.host_ack && dut.sram_crossing.host_status == 2'd0)
  );
  tb_cross_watch #(.ID(38)) tx_answer (
    .clk (usb_clkout), .other_reset (`TB_RST_TX),
    .transfer (dut.tx_crossing.host_ack && dut.tx_crossing.host_status == 2'd0)
  );
  tb_cross_watch #(.ID(39)) eng_request (
    .clk (`TB_CLK_ENG), .other_reset (`TB_RST_HOST),
    .transfer (dut.eng_crossing.reg_req)
  );
  tb_cross_watch #(.ID(40)) sram_request (
    .clk (dut.clk_sram), .other_reset (`TB_RST_HOST),
    .transfer (dut.sram_crossing.reg_req)
  );
  tb_cross_watch #(.ID(41)) tx_request (
    .clk (dut.clk_tx), .other_reset (`TB_RST_HOST),
    .transfer (dut.tx_crossing.reg_req)
  );
  tb_cross_watch #(.ID(42)) host_fault (
    .clk (`TB_CLK_ENG), .other_reset (`TB_RST_HOST),
    .transfer (dut.host_fault != 6'd0)
  );

  // ==========================================================================
  // Reset and pacing corners
  // ==========================================================================

  import "DPI-C" function void tb_check_fail(input longint now, input string text);
  import "DPI-C" function void tb_corner(input int kind);

  localparam int CORNER_ABORT_IN_GROUP  = 1;
  localparam int CORNER_PURGE_LAST_LATE = 2;
  localparam logic [2:0] OP_KIND_PURGE  = 3'd2;
  localparam logic [1:0] ORIGIN_LAST    = 2'd2;

  // Feed FIFO write pointer as its read side samples it
  for (genvar port = 0; port < 6; port++) begin : pointer_watch
    tb_pointer_watch #(.PORT(port)) fifo (
      .clk        (`TB_CLK_ENG),
      .read_reset (dut.feed[port].port.fifo.read_reset),
      .write_gray (dut.feed[port].port.fifo.write_visible_gray),
      .read_gray  (dut.feed[port].port.fifo.read_gray)
    );
  end

  // Register crossings
  for (genvar port = 0; port < 6; port++) begin : feed_register_watch
    tb_register_watch #(.ID(port)) crossing (
      .clk_host       (usb_clkout),
      .rst_host       (`TB_RST_HOST),
      .host_wait      (dut.feed[port].crossing.host_state == 2'd2),
      .request_toggle (dut.feed[port].crossing.request_toggle),
      .write          (dut.feed[port].crossing.reg_write),
      .address        (16'(dut.feed[port].crossing.reg_addr)),
      .wdata          (dut.feed[port].crossing.reg_wdata),
      .clk            (dut.feed[port].crossing.clk),
      .rst            (dut.feed[port].crossing.rst),
      .reg_req        (dut.feed[port].crossing.reg_req),
      .request_seen   (dut.feed[port].crossing.request_seen),
      .request_late   (dut.feed[port].crossing.request_late),
      .request_taken  (dut.feed[port].crossing.request_taken),
      .busy           (dut.feed[port].crossing.busy)
    );
  end

  tb_register_watch #(.ID(6)) eng_register_watch (
    .clk_host       (usb_clkout),
    .rst_host       (`TB_RST_HOST),
    .host_wait      (dut.eng_crossing.host_state == 2'd2),
    .request_toggle (dut.eng_crossing.request_toggle),
    .write          (dut.eng_crossing.reg_write),
    .address        (dut.eng_crossing.reg_addr),
    .wdata          (dut.eng_crossing.reg_wdata),
    .clk            (dut.eng_crossing.clk),
    .rst            (dut.eng_crossing.rst),
    .reg_req        (dut.eng_crossing.reg_req),
    .request_seen   (dut.eng_crossing.request_seen),
    .request_late   (dut.eng_crossing.request_late),
    .request_taken  (dut.eng_crossing.request_taken),
    .busy           (dut.eng_crossing.busy)
  );

  tb_register_watch #(.ID(7)) sram_register_watch (
    .clk_host       (usb_clkout),
    .rst_host       (`TB_RST_HOST),
    .host_wait      (dut.sram_crossing.host_state == 2'd2),
    .request_toggle (dut.sram_crossing.request_toggle),
    .write          (dut.sram_crossing.reg_write),
    .address        (16'(dut.sram_crossing.reg_addr)),
    .wdata          (dut.sram_crossing.reg_wdata),
    .clk            (dut.sram_crossing.clk),
    .rst            (dut.sram_crossing.rst),
    .reg_req        (dut.sram_crossing.reg_req),
    .request_seen   (dut.sram_crossing.request_seen),
    .request_late   (dut.sram_crossing.request_late),
    .request_taken  (dut.sram_crossing.request_taken),
    .busy           (dut.sram_crossing.busy)
  );

  tb_register_watch #(.ID(8)) tx_register_watch (
    .clk_host       (usb_clkout),
    .rst_host       (`TB_RST_HOST),
    .host_wait      (dut.tx_crossing.host_state == 2'd2),
    .request_toggle (dut.tx_crossing.request_toggle),
    .write          (dut.tx_crossing.reg_write),
    .address        (16'(dut.tx_crossing.reg_addr)),
    .wdata          (dut.tx_crossing.reg_wdata),
    .clk            (dut.tx_crossing.clk),
    .rst            (dut.tx_crossing.rst),
    .reg_req        (dut.tx_crossing.reg_req),
    .request_seen   (dut.tx_crossing.request_seen),
    .request_late   (dut.tx_crossing.request_late),
    .request_taken  (dut.tx_crossing.request_taken),
    .busy           (dut.tx_crossing.busy)
  );

  // --------------------------------------------------------------------------
  // Refresh room
  // --------------------------------------------------------------------------

  // Venue control starts a PURGE group or issues a CLEAR pair only while the
  // port's refresh_room, as the delta unit drives it a cycle earlier, is set.
  logic       room_group_start;
  logic       room_clear_issue;
  logic       room_port;
  logic [1:0] room_seen_at_venues;

  assign room_group_start    = dut.venues.purge_issue && !dut.venues.group_open;
  assign room_clear_issue    = dut.venues.clear_issue;
  assign room_port           = dut.venues.pair_settle_port;
  assign room_seen_at_venues = dut.venues.room_seen;

  // Nothing is checked before the first engine reset has been seen
  logic eng_started = 1'b0;

  always @(posedge `TB_CLK_ENG) if (`TB_RST_ENG) eng_started = 1'b1;

  always @(posedge `TB_CLK_ENG) begin
    if (eng_started && !`TB_RST_ENG && (room_group_start || room_clear_issue)
        && !room_seen_at_venues[room_port])
      tb_check_fail($time, $sformatf("refresh room: %s for instrument %0d issued while port %0d shows no refresh_room",
                                     room_clear_issue ? "CLEAR pair" : "PURGE group",
                                     dut.venues.first_op.instrument, room_port));
  end

  // Every sweep pair that starts at the delta unit finds room for its
  // refresh in the port's refresh queue.
  always @(posedge `TB_CLK_ENG) begin
    if (eng_started && !`TB_RST_ENG && dut.deltas.action_x.valid && dut.deltas.action_x.kind == 3'd1
        && dut.deltas.action_x.pair != 2'd0 && !dut.deltas.pair_room[dut.deltas.prev.port])
      tb_check_fail($time, $sformatf("refresh room: %s pair of instrument %0d found port %0d's refresh queue full",
                                     dut.deltas.action_x.pair == 2'd2 ? "CLEAR" : "PURGE",
                                     dut.deltas.action_x.instrument, dut.deltas.prev.port));
  end

  // A PURGE_LAST pair's refresh reaches refresh_room four cycles after the
  // delta unit ends the pair. refresh_room leaves room for eight refreshes,
  // so whenever venue control starts a group or issues a CLEAR pair, fewer
  // than eight PURGE_LAST refreshes may be taken by the merge and not yet
  // counted, the new pair's included.
  localparam int ROOM_COUNTED   = 4;
  localparam int ROOM_REFRESHES = 8;
  longint purge_last_latest = 0;
  int     uncounted_most    = 0;

  typedef struct {
    int     port;
    int     instrument;
    longint taken;
    longint ended;
  } purge_last_t;

  purge_last_t purge_lasts[$];
  longint      eng_cycle = 0;

  always @(posedge `TB_CLK_ENG) begin
    eng_cycle++;
    if (`TB_RST_ENG || !eng_started) begin
      purge_lasts.delete();
    end else begin
      if (room_group_start || room_clear_issue) begin
        int uncounted;
        uncounted = 0;
        foreach (purge_lasts[i])
          if (purge_lasts[i].ended == 0 || eng_cycle < purge_lasts[i].ended + ROOM_COUNTED) uncounted++;
        if (uncounted >= 1) tb_corner(CORNER_PURGE_LAST_LATE);
        if (uncounted > uncounted_most) begin
          uncounted_most = uncounted;
          $display("NOTE refresh room trusted with %0d PURGE_LAST refreshes not yet counted", uncounted);
        end
        if (uncounted + 1 > ROOM_REFRESHES - 1)
          tb_check_fail($time, $sformatf("refresh room: %s for instrument %0d issued with %0d PURGE_LAST refreshes not yet counted, beyond the %0d that refresh_room leaves room for",
                                         room_clear_issue ? "CLEAR pair" : "PURGE group",
                                         dut.venues.first_op.instrument, uncounted, ROOM_REFRESHES - 1));
      end

      if (dut.venues.out_taken && dut.venues.out_op.kind == OP_KIND_PURGE && dut.venues.out_op.side
          && dut.venues.out_op.origin == ORIGIN_LAST)
        purge_lasts.push_back('{int'(dut.venues.out_port), int'(dut.venues.out_op.instrument), eng_cycle, 0});

      if (dut.deltas.action_x.valid && dut.deltas.action_x.kind == 3'd2
          && dut.deltas.action_x.pair == 2'd1) begin
        for (int i = 0; i < purge_lasts.size(); i++) begin
          if (purge_lasts[i].ended == 0 && purge_lasts[i].instrument == int'(dut.deltas.action_x.instrument)) begin
            purge_lasts[i].ended = eng_cycle;
            if (eng_cycle - purge_lasts[i].taken > purge_last_latest) begin
              purge_last_latest = eng_cycle - purge_lasts[i].taken;
              $display("NOTE PURGE_LAST pair of instrument %0d ended %0d cycles after the merge took it",
                       purge_lasts[i].instrument, purge_last_latest);
            end
            break;
          end
        end
      end

      while (purge_lasts.size() != 0 && purge_lasts[0].ended != 0
             && eng_cycle >= purge_lasts[0].ended + ROOM_COUNTED)
        void'(purge_lasts.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Abort of a PURGE group
  // --------------------------------------------------------------------------

  // The merge stays held after a locked op only while the op that releases
  // it is queued or its group is still open. The merge's lock is 1 while
  // venue control holds it.
  logic group_abort_seen = 1'b0;
  logic merge_held_by_venues;

  assign merge_held_by_venues = dut.merge.lock == 2'd1;

  always @(posedge `TB_CLK_ENG) begin
    if (`TB_RST_ENG || !eng_started) begin
      group_abort_seen = 1'b0;
    end else begin
      if (dut.venues.start_clear && (dut.venues.group_open || merge_held_by_venues)) begin
        tb_corner(CORNER_ABORT_IN_GROUP);
        group_abort_seen = 1'b1;
      end
      if (merge_held_by_venues && !dut.venues.group_open && !dut.venues.out_valid
          && !dut.venues.int_op_unlock && group_abort_seen) begin
        tb_check_fail($time, "merge: held locked after an abort with no op queued to release it");
        group_abort_seen = 1'b0;
      end
    end
  end
`ifdef TB_NETLIST
  // ==========================================================================
  // RTL copy beside the netlist
  // ==========================================================================

  // The pin models answer the netlist's pins, and the RTL copy's buses carry
  // the same answers
  assign rtl_sram_dq  = (sram_dq_enable && !sram_oe_n) ? sram_dq_out : 'z;
  assign rtl_usb_d    = usb_oe_n ? 'z : bridge_data;
  assign rtl_phy_mdio = mdio_phy_drive ? mdio_phy_bit : 1'bz;

  // Every output of the netlist must equal the RTL copy's once the board
  // reset has been released for 10 us. Samples fall 377 ps into each
  // nanosecond, where no PLL clock has an edge. The SRAM address is compared
  // only while the SRAM is selected, because on a deselect cycle it comes
  // from a register without reset, which starts random in the RTL copy.
  import "DPI-C" function void tb_netlist_pin(input longint now, input int pin,
                                              input longint netlist, input longint rtl);

`define TB_COMPARE(number, name) \
    if (name !== rtl_``name) tb_netlist_pin($time, number, 64'(name), 64'(rtl_``name));

  initial begin
    #377;
    forever begin
      if (reset_n && dut.pll_locked && $time - released_at > 64'd10_000_000) begin
        `TB_COMPARE(0, led)
        `TB_COMPARE(1, feed_txc)
        `TB_COMPARE(2, feed_txd)
        `TB_COMPARE(3, feed_tx_ctl)
        `TB_COMPARE(4, pub_txc)
        `TB_COMPARE(5, pub_txd)
        `TB_COMPARE(6, pub_tx_ctl)
        `TB_COMPARE(7, phy_mdc)
        `TB_COMPARE(8, phy_mdio)
        `TB_COMPARE(9, phy_reset_n)
        `TB_COMPARE(10, sram_clk)
        `TB_COMPARE(11, sram_clk_fb_out)
        if (!sram_ce1_n) `TB_COMPARE(12, sram_a)
        `TB_COMPARE(13, sram_dq)
        `TB_COMPARE(14, sram_adv_ld)
        `TB_COMPARE(15, sram_we_n)
        `TB_COMPARE(16, sram_cke_n)
        `TB_COMPARE(17, sram_oe_n)
        `TB_COMPARE(18, sram_ce1_n)
        `TB_COMPARE(19, sram_ce2)
        `TB_COMPARE(20, sram_ce3_n)
        `TB_COMPARE(21, sram_bw_n)
        `TB_COMPARE(22, usb_d)
        `TB_COMPARE(23, usb_rd_n)
        `TB_COMPARE(24, usb_wr_n)
        `TB_COMPARE(25, usb_oe_n)
        `TB_COMPARE(26, usb_siwu_n)
      end
      #1000;
    end
  end

`undef TB_COMPARE
`endif

endmodule

// ============================================================================
// Crossing watch
// ============================================================================

// The accepting side learns of the other side's reset through a two-flop
// synchronizer and one register, so a transfer is allowed in its first four
// edges of that reset and refused from then on.
module tb_cross_watch #(
  parameter int ID    = 0,
  parameter int ALLOW = 4
) (
  input logic clk,
  input logic other_reset,
  input logic transfer
);

  import "DPI-C" function void tb_crossing(input longint now, input int id, input int held);

  int held = 0;

  always @(posedge clk) begin
    if (transfer && other_reset && held >= ALLOW) tb_crossing($time, ID, held);
    held = other_reset ? held + 1 : 0;
  end

endmodule

// ============================================================================
// Release watch
// ============================================================================

// Reports the first 64 edges after a reset ends, with what was offered and
// taken at each
module tb_release_watch #(
  parameter int DOMAIN  = 0,
  parameter int CHANNEL = 0
) (
  input logic clk,
  input logic reset,
  input logic offered,
  input logic accepted
);

  import "DPI-C" function void tb_release_edge(input longint now, input int domain,
                                               input int channel, input int edge_number,
                                               input int offered, input int accepted);

  int   edges     = 0;
  logic was_reset = 1'b1;

  always @(posedge clk) begin
    if (reset)                          edges = 0;
    else if (was_reset)                 edges = 1;
    else if (edges != 0 && edges < 64)  edges = edges + 1;
    else                                edges = 0;
    if (edges != 0)
      tb_release_edge($time, DOMAIN, CHANNEL, edges, {31'd0, offered}, {31'd0, accepted});
    was_reset = reset;
  end

endmodule

// ============================================================================
// Feed FIFO pointer watch
// ============================================================================

// Models the hazard of a port reset in the read side's synchronizer. A
// simulation samples a clean pointer, so any move of the write pointer other
// than forward by at most two records between two clk_eng edges is taken as
// a sample that hardware could have corrupted, unless the read side was held
// in reset across it.
module tb_pointer_watch #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       read_reset,
  input logic [7:0] write_gray,
  input logic [7:0] read_gray
);

  import "DPI-C" function void tb_check_fail(input longint now, input string text);
  import "DPI-C" function void tb_corner(input int kind);

  function automatic logic [7:0] binary(input logic [7:0] gray);
    logic [7:0] result;
    result[7] = gray[7];
    for (int i = 6; i >= 0; i--) result[i] = result[i+1] ^ gray[i];
    return result;
  endfunction

  localparam int CORNER_FIFO_RESET = 0;

  logic [7:0] last_write   = '0;
  logic       last_pending = 1'b0;
  logic       last_reset   = 1'b1;
  logic       started      = 1'b0;

  // The case is made when the read side enters a reset with records unread
  always @(posedge clk) begin
    logic [7:0] step;
    step = binary(write_gray) - binary(last_write);
    if (started && read_reset && !last_reset && last_pending) tb_corner(CORNER_FIFO_RESET);
    if (started && step > 8'd2 && !read_reset)
      tb_check_fail($time, $sformatf("feed %0d FIFO: write pointer went from %0d to %0d while the read side was out of reset",
                                     PORT, binary(last_write), binary(write_gray)));
    last_write   = write_gray;
    last_reset   = read_reset;
    last_pending = !read_reset && write_gray != read_gray;
    if (read_reset) started = 1'b1;
  end

endmodule

// ============================================================================
// Register crossing watch
// ============================================================================

// Every access the slave carries out must be one the host sent, and the
// request fields must hold still while the slave has the request.
module tb_register_watch #(
  parameter int ID = 0
) (
  input logic        clk_host,
  input logic        rst_host,
  input logic        host_wait,
  input logic        request_toggle,
  input logic        write,
  input logic [15:0] address,
  input logic [31:0] wdata,
  input logic        clk,
  input logic        rst,
  input logic        reg_req,
  input logic        request_seen,
  input logic        request_late,
  input logic        request_taken,
  input logic        busy
);

  import "DPI-C" function void tb_check_fail(input longint now, input string text);
  import "DPI-C" function void tb_request_sent(input longint now, input int id, input int address);
  import "DPI-C" function void tb_corner(input int kind);

  localparam int CORNER_REQUEST_AT_HOST_RESET = 3;
  localparam int CORNER_TOGGLE_SET_AT_HOST_RESET = 4;

  typedef logic [48:0] request_t;

  request_t sent [$];
  logic     toggle_seen = 1'b0;
  request_t held        = '0;

  // Nothing is checked before both sides have been through their first reset
  logic     host_started   = 1'b0;
  logic     target_started = 1'b0;

  always @(posedge clk_host) if (rst_host) host_started = 1'b1;

  function automatic string target_name();
    if (ID < 6)  return $sformatf("feed %0d", ID);
    if (ID == 6) return "clk_eng";
    if (ID == 7) return "clk_sram";
    return "clk_tx";
  endfunction

  function automatic string describe(input request_t request);
    if (request[48]) return $sformatf("write of 0x%08x to offset 0x%0x", request[31:0], request[47:32]);
    return $sformatf("read of offset 0x%0x", request[47:32]);
  endfunction

  // Host side sends
  always @(posedge clk_host) begin
    if (host_started && !rst_host && host_wait && request_toggle != toggle_seen) begin
      sent.push_back({write, address, wdata});
      tb_request_sent($time, ID, {16'd0, address});
    end
    toggle_seen = request_toggle;
  end

  logic pending;
  assign pending = busy || request_seen != request_taken || request_late != request_taken;

  always @(posedge rst_host) begin
    if (target_started && (pending || host_wait)) tb_corner(CORNER_REQUEST_AT_HOST_RESET);
    if (target_started && request_taken) tb_corner(CORNER_TOGGLE_SET_AT_HOST_RESET);
  end

  // Slave side accesses
  always @(posedge clk) begin
    request_t access;
    int       found;
    access = {write, address, write ? wdata : 32'd0};
    if (rst) begin
      sent.delete();
      target_started = host_started;
    end else if (target_started) begin
      if (pending && {write, address, wdata} != held)
        tb_check_fail($time, $sformatf("register crossing %s: request changed from %s to %s while the slave held it",
                                       target_name(), describe(held), describe({write, address, wdata})));
      if (reg_req) begin
        found = -1;
        for (int i = 0; i < sent.size(); i++) begin
          if (found < 0 && sent[i][48:32] == access[48:32] && (!access[48] || sent[i][31:0] == access[31:0]))
            found = i;
        end
        if (found < 0) begin
          tb_check_fail($time, $sformatf("register crossing %s: %s carried out that the host never sent",
                                         target_name(), describe(access)));
        end else begin
          for (int i = 0; i <= found; i++) void'(sent.pop_front());
        end
      end
    end
    held = {write, address, wdata};
  end

endmodule
