// ============================================================================
// tb_fourstate.sv
// Four-state check of the output pins after reset
// ============================================================================

// Femtosecond precision keeps the feed clocks' drift of a few ppm
`timescale 1ns/1fs

module tb_fourstate;

  // ==========================================================================
  // Run length
  // ==========================================================================

  localparam realtime RESET_PIN_LOW  = 1000ns;
  localparam realtime RESET_DEADLINE = 20us;
  localparam int      FAILURES_SHOWN = 40;

  // The run script gives the window after reset as +window_ns
  int      window_ns;
  realtime window;

  initial begin
    if (!$value$plusargs("window_ns=%d", window_ns) || window_ns <= 0) begin
      $display("FAIL no +window_ns given");
      $finish;
    end
    window = window_ns * 1ns;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_25m;
  logic        reset_n;
  wire  [3:0]  led;

  logic [5:0]  feed_rxc;
  logic [23:0] feed_rxd;
  logic [5:0]  feed_rx_ctl;
  wire  [5:0]  feed_txc;
  wire  [23:0] feed_txd;
  wire  [5:0]  feed_tx_ctl;

  wire  [1:0]  pub_txc;
  wire  [7:0]  pub_txd;
  wire  [1:0]  pub_tx_ctl;

  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;

  wire         sram_clk;
  wire         sram_clk_fb_out;
  logic        sram_clk_fb_in;
  wire  [19:0] sram_a;
  wire  [35:0] sram_dq;
  wire         sram_adv_ld;
  wire         sram_we_n;
  wire         sram_cke_n;
  wire         sram_oe_n;
  wire         sram_ce1_n;
  wire         sram_ce2;
  wire         sram_ce3_n;
  wire  [3:0]  sram_bw_n;

  logic        usb_clkout;
  wire  [7:0]  usb_d;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;

  // Every bidirectional pin is pulled high, so a released pin reads 1 and
  // an X on the pin means the FPGA drove an unknown value or enable.
  pullup mdio_pull (phy_mdio);

  for (genvar i = 0; i < 36; i++) begin : sram_pull
    pullup dq_pull (sram_dq[i]);
  end

  for (genvar i = 0; i < 8; i++) begin : usb_pull
    pullup d_pull (usb_d[i]);
  end

  cda_top dut (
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

  // ==========================================================================
  // Clocks and board reset
  // ==========================================================================

  // Oscillator at +30 ppm and bridge at -40 ppm, as in the top-level testbench
  initial begin
    clk_25m = 1'b0;
    forever #(20ns * 1.000030) clk_25m = ~clk_25m;
  end

  initial begin
    usb_clkout = 1'b0;
    #3.1ns;
    forever #(8.333333ns * 0.999960) usb_clkout = ~usb_clkout;
  end

  initial begin
    reset_n = 1'b0;
    #(RESET_PIN_LOW);
    reset_n = 1'b1;
  end

  // Feed receive clocks, each with its own drift and phase
  function automatic real feed_ppm(input int port);
    case (port)
      0:       return 100.0;
      1:       return -100.0;
      2:       return 50.0;
      3:       return -50.0;
      4:       return 20.0;
      default: return -80.0;
    endcase
  endfunction

  for (genvar port = 0; port < 6; port++) begin : feed_phy
    initial begin
      feed_rxc[port] = 1'b0;
      #(1.3ns * port);
      forever #(4ns * (1.0 + feed_ppm(port) * 1.0e-6)) feed_rxc[port] = ~feed_rxc[port];
    end
  end

  // SRAM feedback trace
  always @(sram_clk_fb_out) sram_clk_fb_in <= #1ns sram_clk_fb_out;

  // ==========================================================================
  // Quiet inputs
  // ==========================================================================

  // PHYs idle between frames, the bridge has nothing to send and no room
  initial begin
    feed_rxd    = '0;
    feed_rx_ctl = '0;
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b1;
  end

  // ==========================================================================
  // Power-up
  // ==========================================================================

  logic    armed = 1'b0;
  realtime reset_end;
  int      failures = 0;

  // Registers start unknown, so at least the pins behind registers must be
  // unknown before the first clock edge. A run where none is has lost its X.
  initial begin
    int unknown_pins;
    #1ns;
    unknown_pins = (^led === 1'bx) + (^feed_txc === 1'bx) + (^pub_txc === 1'bx) +
                   (^pub_tx_ctl === 1'bx) + (phy_mdc === 1'bx) + (phy_mdio === 1'bx) +
                   (phy_reset_n === 1'bx) + (sram_clk === 1'bx) + (sram_clk_fb_out === 1'bx) +
                   (^sram_a === 1'bx) + (sram_we_n === 1'bx) + (sram_ce1_n === 1'bx) +
                   (^sram_dq === 1'bx) + (usb_rd_n === 1'bx) + (usb_wr_n === 1'bx) +
                   (usb_oe_n === 1'bx) + (usb_siwu_n === 1'bx) + (^usb_d === 1'bx);
    $display("fourstate: %0d of 18 register-driven pins unknown at 1 ns", unknown_pins);
    if (unknown_pins == 0) begin
      failures++;
      $display("FAIL no pin is unknown at power-up");
    end
  end

  // ==========================================================================
  // Reset end
  // ==========================================================================

  // Reset ends when the pin is high, the PLL is locked and every domain
  // reset and the PHY reset have been released
  wire in_reset = !reset_n || !dut.pll_locked || dut.phy_reset ||
                  dut.clocks.rst_host || |dut.clocks.rst_rx || dut.clocks.rst_eng ||
                  dut.clocks.rst_sram || dut.clocks.rst_tx;

  initial begin
    #(RESET_PIN_LOW);
    wait (in_reset === 1'b0);
    reset_end = $realtime;
    armed     = 1'b1;
    $display("fourstate: reset ends at %0.3f ns", reset_end);
  end

  initial begin
    #(RESET_DEADLINE);
    if (!armed) begin
      $display("FAIL reset has not ended at %0.3f ns", $realtime);
      $finish;
    end
  end

  // Once armed, a domain reset is a failure because the window is meant to
  // be one undisturbed stretch after the board reset
  always @(in_reset) begin
    if (armed && in_reset !== 1'b0) begin
      failures++;
      $display("FAIL a reset was asserted again at %0.3f ns", $realtime);
    end
  end

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  task automatic unknown(input string pin, input string value);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("FAIL %s is %s at %0.3f ns", pin, value, $realtime);
  endtask

  // Each watched pin is announced so that the run script can compare the
  // list with the ports of cda_top. +unwatch=NAME leaves one out of the
  // list, which the script's self-test uses.
  function automatic bit announced(input string pin);
    string left_out;
    if ($value$plusargs("unwatch=%s", left_out) && left_out == pin) return 1'b0;
    $display("watch %s", pin);
    return 1'b1;
  endfunction

`define WATCH_CONTROL(NAME, PIN) \
  initial void'(announced(NAME)); \
  always @(armed, PIN) \
    if (armed && ^(PIN) === 1'bx) unknown(NAME, $sformatf("%b", PIN));

`define WATCH_DATA(NAME, PIN, QUALIFIER) \
  always @(armed, PIN, QUALIFIER) \
    if (armed && (QUALIFIER) === 1'b1 && ^(PIN) === 1'bx) \
      unknown($sformatf("%s while %s", NAME, `"QUALIFIER`"), $sformatf("%b", PIN));

  // Board
  `WATCH_CONTROL("led", led)

  // Feed and publish transmit
  `WATCH_CONTROL("feed_txc", feed_txc)
  `WATCH_CONTROL("feed_tx_ctl", feed_tx_ctl)
  `WATCH_CONTROL("pub_txc", pub_txc)
  `WATCH_CONTROL("pub_tx_ctl", pub_tx_ctl)

  initial void'(announced("feed_txd"));
  initial void'(announced("pub_txd"));

  for (genvar port = 0; port < 6; port++) begin : feed_data
    `WATCH_DATA($sformatf("feed_txd[%0d:%0d]", 4 * port + 3, 4 * port),
                feed_txd[4*port +: 4], feed_tx_ctl[port])
  end

  for (genvar port = 0; port < 2; port++) begin : publish_data
    `WATCH_DATA($sformatf("pub_txd[%0d:%0d]", 4 * port + 3, 4 * port),
                pub_txd[4*port +: 4], pub_tx_ctl[port])
  end

  // PHY management
  `WATCH_CONTROL("phy_mdc", phy_mdc)
  `WATCH_CONTROL("phy_mdio", phy_mdio)
  `WATCH_CONTROL("phy_reset_n", phy_reset_n)

  // SRAM
  `WATCH_CONTROL("sram_clk", sram_clk)
  `WATCH_CONTROL("sram_clk_fb_out", sram_clk_fb_out)
  `WATCH_CONTROL("sram_adv_ld", sram_adv_ld)
  `WATCH_CONTROL("sram_we_n", sram_we_n)
  `WATCH_CONTROL("sram_cke_n", sram_cke_n)
  `WATCH_CONTROL("sram_oe_n", sram_oe_n)
  `WATCH_CONTROL("sram_ce1_n", sram_ce1_n)
  `WATCH_CONTROL("sram_ce2", sram_ce2)
  `WATCH_CONTROL("sram_ce3_n", sram_ce3_n)
  `WATCH_CONTROL("sram_bw_n", sram_bw_n)
  `WATCH_CONTROL("sram_dq", sram_dq)

  // The address matters only while the SRAM is selected
  initial void'(announced("sram_a"));
  `WATCH_DATA("sram_a", sram_a, !sram_ce1_n)

  // USB bridge
  `WATCH_CONTROL("usb_rd_n", usb_rd_n)
  `WATCH_CONTROL("usb_wr_n", usb_wr_n)
  `WATCH_CONTROL("usb_oe_n", usb_oe_n)
  `WATCH_CONTROL("usb_siwu_n", usb_siwu_n)
  `WATCH_CONTROL("usb_d", usb_d)

  // ==========================================================================
  // Activity
  // ==========================================================================

  // Counted in the window only, so that a stopped clock or an SRAM that is
  // never selected cannot pass the check unseen
  localparam int CLOCK_PINS = 10;

  logic [CLOCK_PINS-1:0] clock_pins;
  int                    clock_edges [CLOCK_PINS];
  int                    sram_selects   = 0;
  int                    feed_sends     = 0;
  int                    publish_sends  = 0;
  int                    bridge_strobes = 0;

  assign clock_pins = {sram_clk_fb_out, sram_clk, pub_txc, feed_txc};

  function automatic string clock_name(input int k);
    if (k < 6)  return $sformatf("feed_txc[%0d]", k);
    if (k < 8)  return $sformatf("pub_txc[%0d]", k - 6);
    if (k == 8) return "sram_clk";
    return "sram_clk_fb_out";
  endfunction

  for (genvar k = 0; k < CLOCK_PINS; k++) begin : clock_count
    initial clock_edges[k] = 0;
    always @(posedge clock_pins[k]) if (armed) clock_edges[k]++;
  end

  always @(posedge sram_clk) if (armed && sram_ce1_n === 1'b0) sram_selects++;

  // Forwarded clocks between PLL lock and reset end, reported only
  int locked_sram_edges = 0;
  int locked_txc_edges  = 0;

  always @(posedge sram_clk) if (!armed && dut.pll_locked === 1'b1) locked_sram_edges++;
  always @(posedge feed_txc[0]) if (!armed && dut.pll_locked === 1'b1) locked_txc_edges++;
  always @(posedge feed_txc[0]) if (armed && feed_tx_ctl !== '0) feed_sends++;
  always @(posedge pub_txc[0]) if (armed && pub_tx_ctl !== '0) publish_sends++;
  always @(posedge usb_clkout) if (armed && !(usb_rd_n && usb_wr_n && usb_oe_n)) bridge_strobes++;

  // Self-test of the activity check
  initial if ($test$plusargs("hold_feed_txc0")) force feed_txc[0] = 1'b0;

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    int edges_expected;

    wait (armed === 1'b1);

    if ($test$plusargs("end_early")) begin
      #(window / 10);
      $display("fourstate: stopped early on request at %0.3f ns", $realtime);
      $finish;
    end

    #(window);

    // 8 ns clocks, of which 90 percent of the edges are asked for
    edges_expected = int'(window / 8ns * 0.9);
    for (int k = 0; k < CLOCK_PINS; k++) begin
      if (clock_edges[k] < edges_expected) begin
        failures++;
        $display("FAIL %s rose %0d times in the window", clock_name(k), clock_edges[k]);
      end
    end

    if (sram_selects == 0) begin
      failures++;
      $display("FAIL the SRAM was never selected, so sram_a was never checked");
    end

    $display("fourstate: %0d rising edges of sram_clk and %0d of feed_txc[0] from PLL lock to reset end",
             locked_sram_edges, locked_txc_edges);
    $display("fourstate: %0d rising edges of feed_txc[0], %0d SRAM selects", clock_edges[0], sram_selects);
    $display("fourstate: %0d feed transmit cycles, %0d publish transmit cycles, %0d bridge strobe cycles",
             feed_sends, publish_sends, bridge_strobes);

    if (failures > FAILURES_SHOWN)
      $display("fourstate: %0d failures, the first %0d shown", failures, FAILURES_SHOWN);

    if (failures == 0)
      $display("fourstate: PASS, no unknown pin in a window of %0d ns, from %0.3f ns to %0.3f ns",
               window_ns, reset_end, $realtime);
    else
      $display("fourstate: FAIL, %0d unknown pins or other failures", failures);

    $finish;
  end

endmodule
