=================================================
Consolidated Depth Appliance, Pin and Bank Plan
=================================================

1 Design
========

The appliance uses 190 of the 259 user I/O of the LFE5U-85F-8BG554. The six
feed PHYs and the two publish PHYs sit in the 2.5 V banks on the left and
right sides. The SRAM fills the two 3.3 V banks along the top. The USB FIFO
bridge, the 25 MHz oscillator, the board reset and the status LEDs share bank
7, which is the 3.3 V bank on the left side. No bank mixes 2.5 V and 3.3 V.

The pinout is frozen and belongs to the board. The pin constraint file
(``constraints/cda.lpf``) holds the location, I/O standard and input clock
frequency of every top-level port of ``cda_top``. Package pins, banks and pin
functions are those of the Trellis database for the LFE5U-85F in the CABGA554
package.

2 Banks
=======

The use of each bank is given in the following table.

====== ======== ========= ====== ======= ====================================================
Bank   Side     Available Used   VCCIO   Contents
====== ======== ========= ====== ======= ====================================================
0      top      32        30     3.3 V   SRAM lanes a and b, byte writes 0 and 1, control,
                                         clock and feedback pair
1      top      40        40     3.3 V   SRAM address, lanes c and d, byte writes 2 and 3
2      right    32        24     2.5 V   feeds 2 and 3
3      right    48        39     2.5 V   feeds 4 and 5, publish 1, MDC, MDIO, PHY reset
4      bottom   14        0              unused
6      left     48        36     2.5 V   feeds 0 and 1, publish 0
7      left     32        21     3.3 V   bridge, oscillator, reset, LEDs
8      bottom   13        0              unused, configuration pins
Total           259       190
====== ======== ========= ====== ======= ====================================================

The pins used by each interface are given in the following table.

======================== ======= ======= ===============================================
Group                    Count   Pins    Signals
======================== ======= ======= ===============================================
Feed port                6       12      RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0]
Publish port             2       12      the same twelve RGMII signals
PHY management           1       3       MDC, MDIO, shared PHY reset
SRAM                     1       70      see section 3.2
USB FIFO bridge          1       15      CLKOUT, D[7:0], RXF#, TXE#, RD#, WR#, OE#, SIWU
Board                    1       6       oscillator, reset, four LEDs
Total                                    190 = 72 + 24 + 3 + 70 + 15 + 6
======================== ======= ======= ===============================================

3 Placement
===========

3.1 PHYs
--------

Each feed port has its receive clock on a dedicated PCLKT pin of its own
bank, so the clock reaches the primary clock network without fabric routing.
The receive clock pins are given in the following table.

========= ============== ====== ====== ==========
Port      Signal         Pin    Bank   Function
========= ============== ====== ====== ==========
feed 0    feed_rxc[0]    H2     6      PCLKT6_0
feed 1    feed_rxc[1]    H3     6      PCLKT6_1
feed 2    feed_rxc[2]    N21    2      PCLKT2_0
feed 3    feed_rxc[3]    K23    2      PCLKT2_1
feed 4    feed_rxc[4]    H25    3      PCLKT3_0
feed 5    feed_rxc[5]    H24    3      PCLKT3_1
========= ============== ====== ====== ==========

Both PCLKT pins of a side bank lie in the same PIO row, so the receive
groups of the two feeds of a bank share the three PIO rows that start there. The
receive group of the feed on PCLKTx_1 uses the A and B pads of those rows,
and the feed on PCLKTx_0 uses the C and D pads. The transmit groups follow
in the next rows, then the publish port and the management pins. Every
receive or transmit group of six pins lies within a 6 by 6 ball area of the
package, which keeps the traces of one port short and of similar length.

Bank 2 has 32 pins and carries two feeds. Banks 3 and 6 have 48 pins each
and carry two feeds and a publish port. The publish ports are split between
the two sides so that each sits next to its own PHY. The receive pins of the
publish PHYs are connected and constrained but not used by the logic. The
management pins share bank 3 with the feeds because they are 2.5 V signals
of the same PHYs.

3.2 SRAM
--------

A 1M x 36 pipelined NoBL SRAM has 70 signal pins. MODE and ZZ are tied on
the board (linear burst order, sleep disabled), which leaves 68 driven by the
FPGA. The forwarded clock's feedback pair brings the count to 70. Banks 0 and
1 have 72 pins, so two are left free (A12 and A13).

The SRAM pins are placed along the top edge in the order of the following
table, from the left corner to the right corner.

============ ============ ==================================================
Columns      Bank         Signals
============ ============ ==================================================
4 to 13      0            sram_dq[8:0] (lane a), sram_bw_n[0]
15 to 51     0            sram_bw_n[1], sram_dq[17:9] (lane b)
54 to 60     0            sram_ce1_n, sram_ce2, sram_ce3_n, sram_we_n,
                          sram_oe_n, sram_adv_ld, sram_cke_n
60 to 63     0            sram_clk (B11), sram_clk_fb_out (D11),
                          sram_clk_fb_in (E11, PCLKT0_1)
69 to 98     1            sram_a[19:0], bit 0 nearest the centre
101 to 110   1            sram_dq[26:18] (lane c)
110 to 112   1            sram_bw_n[2], sram_bw_n[3]
112 to 121   1            sram_dq[35:27] (lane d)
============ ============ ==================================================

The clock group sits at the centre of the top edge, so its traces to the
SRAM are short and the clock lands near the middle of the bus that it times.
Each data lane keeps its byte write beside it. Read data is captured on
clk_sram and the feedback input has no load in the logic (clock and reset
plan, section 4.4). It is on a PCLKT pin, so it can drive the primary clock
network if the read data is ever captured on the returned clock.

3.3 Bank 7
----------

The oscillator is on C2 (ULC_GPLL0T_IN), the dedicated input of the
upper-left PLL. With MODE and ZZ driven, the SRAM, its feedback pair and the
oscillator needed 73 of the 72 top pins. MODE and ZZ were tied and the
oscillator moved to C2, which leaves two top pins spare. The bridge clock (usb_clkout) is on
N6 (PCLKT7_0), and the fourteen other bridge pins fill the rows next to it.
The reset input is on D4 and the LEDs on F2, F1, E4 and F3.

4 I/O standards
===============

The I/O settings of each group are given in the following table.

======================== ========== ======= ========= ========
Group                    IO_TYPE    DRIVE   SLEWRATE  PULLMODE
======================== ========== ======= ========= ========
RGMII inputs             LVCMOS25
RGMII outputs            LVCMOS25           FAST
MDC, PHY reset           LVCMOS25           SLOW
MDIO                     LVCMOS25           SLOW      UP
SRAM outputs and DQ      LVCMOS33   8 mA    FAST
sram_clk_fb_in           LVCMOS33
Bridge outputs and D     LVCMOS33   8 mA    FAST
usb_rxf_n, usb_txe_n     LVCMOS33                     UP
usb_clkout, clk_25m      LVCMOS33
reset_n                  LVCMOS33                     UP
LEDs                     LVCMOS33   4 mA    SLOW
======================== ========== ======= ========= ========

The bitstream tools set DRIVE on 3.3 V pins only and warn on any other, so
the 2.5 V outputs carry no DRIVE and get the default. The pull-ups hold the
bridge status inputs inactive while the bridge is unpowered, and hold the
board reset released when nothing drives it. The pin constraint file also
gives the frequency of every input clock. The clock plan and the interface
timing are in the clock and reset plan.

5 Checks
========

The LPF checker (``scripts/check_lpf.py``) reads the pin database of the
LFE5U-85F where the tools install it and checks the LPF for the following:

* every pin exists in the CABGA554 package,
* every bank has one VCCIO, so all I/O standards in a bank agree in voltage,
* every receive clock (feed_rxc, usb_clkout, sram_clk_fb_in) is on a PCLKT
  pin,
* no pin and no port is located twice,
* every top-level port has a location and an IO_TYPE, and every constrained
  port exists,
* every input clock has a FREQUENCY at the rate of the clock plan, and no
  other port has one,
* every DRIVE, SLEWRATE and PULLMODE value is one the I/O cell has, and DRIVE
  appears on 3.3 V pins only,
* every line parses, so a statement the checker does not know is a failure,
* with ``--pinout``, the sorted port and pin pairs hash to the SHA-256 of the
  frozen pinout.

The port list comes from a yosys JSON netlist of ``cda_top`` (``--netlist``)
or from a plain list (``--ports``). Until ``cda_top`` exists, the list in
``tests/cases/cda_top.ports`` is used. The self-test
(``scripts/test_check_lpf.sh``, ``make lpf-check``) runs the checker on the
pinout, which must pass, and on every bad case, each of which must fail with
its planted fault and nothing else. The self-test holds the digest of the
frozen pinout, so a moved pin fails until the digest is changed together with
the board. The results of the last run are given in the following table.

=========================== ========================================================
Input                       Result
=========================== ========================================================
constraints/cda.lpf         pass, 190 ports on 190 of 259 pins
lpf_bad_unknown_pin         fail, pin Z9 of led[1] is not in the package
lpf_bad_mixed_bank          fail, bank 7 mixes VCCIO 2.5 V and 3.3 V
lpf_bad_receive_clock       fail, feed_rxc[0] on K3 (GR_PCLK6_1), not a PCLKT pin
lpf_bad_duplicate_pin       fail, pin C2 used by clk_25m and led[1]
lpf_bad_missing_port        fail, feed_rxd[1] has no LOCATE
lpf_bad_stray_port          fail, led[2] is not a top-level port
lpf_bad_unparsed            fail, cannot parse BLOCK RESETPATHS
lpf_bad_frequency           fail, usb_clkout has no FREQUENCY
lpf_bad_frequency_value     fail, feed_rxc[0] at 62.5 MHz, not 125 MHz
lpf_bad_moved_pin           fail, pairs do not hash to the frozen digest
lpf_bad_drive               fail, DRIVE=6 is not allowed
lpf_bad_drive_25            fail, DRIVE on an LVCMOS25 pin
=========================== ========================================================

Every change that the planted-fault operators for constraints can make to
the LPF was also tried once, which is 99 swaps of LVCMOS25 for LVCMOS33, 190
site moves and 9 halved frequencies. The checker rejected each of them.

The LPF was also given to nextpnr-ecp5 0.11 with a probe design that has the
ports of ``cda_top``, the PLL of the clock plan, IDDRX1F and ODDRX1F on the
RGMII pins, I/O flops on the SRAM and bridge pins and the input delays of the
clock and reset plan. Every LPF line was accepted with no warning, every
IOLOGIC had one clock, and the result packed with ecppack. The checker has
not yet been run on a netlist of ``cda_top``, because that module does not
exist yet.
