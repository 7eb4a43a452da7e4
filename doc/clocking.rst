====================================================
Consolidated Depth Appliance, Clock and Reset Plan
====================================================

1 Clocks
========

The appliance has eleven clocks. Six come from the feed PHYs, one from the
USB bridge, and four from one PLL on the 25 MHz oscillator. They are given in
the following table.

=============== ========== ======== ==================== ===========================
Clock           Frequency  Period   Source               Logic
=============== ========== ======== ==================== ===========================
rx_clk[0..5]    125 MHz    8.000    feed_rxc[n] on PCLKT feed port n, receive side
clk_tx          125 MHz    8.000    PLL CLKOP            publish ports, RGMII data
clk_eng         93.75 MHz  10.667   PLL CLKOS            merge, engines, delta unit
clk_sram        125 MHz    8.000    PLL CLKOS2           SRAM controller and pins
clk_tx90        125 MHz    8.000    PLL CLKOS3           RGMII TXC output flops only
clk_host        60 MHz     16.667   usb_clkout on PCLKT  bridge, host registers
=============== ========== ======== ==================== ===========================

Periods are in ns, as are all times in this document. The receive clocks
drift on their own and the bridge clock is unrelated to the oscillator, so
every pair of domains is treated as asynchronous.

1.1 PLL
-------

One EHXPLLL (the upper-left PLL, next to the oscillator pin) makes every
internal clock. Its settings are given in the following table. Phases are
counted in eighths of a VCO period (166.7 ps, 7.5 degrees at 125 MHz) from
CLKOP.

========== ======== ========= ===========================================
Output     Divider  Phase     Result
========== ======== ========= ===========================================
CLKI       1                  25 MHz reference, PFD at 25 MHz
CLKFB      5                  feedback from CLKOP, VCO = 25 x 5 x 6 = 750 MHz
CLKOP      6        0         clk_tx, 125 MHz
CLKOS      8        0         clk_eng, 93.75 MHz
CLKOS2     6        0         clk_sram, 125 MHz (SRAM_PHASE_STEPS = 0)
CLKOS3     6        12        clk_tx90, 125 MHz, 90 degrees (2.000 ns)
========== ======== ========= ===========================================

The 90 degrees of CLKOS3 are 1.5 VCO periods, which is one coarse step and
four fine steps. CLKOS2 needs no phase of its own, because the SRAM interface
is timed entirely inside clk_sram (section 4.4).

1.2 Constraints
---------------

The pin constraint file gives a FREQUENCY for every input clock, which is
125 MHz on each feed_rxc and on sram_clk_fb_in, 60 MHz on usb_clkout and
25 MHz on clk_25m. The PLL outputs carry no constraint of their own. nextpnr-ecp5 0.11
derives them from the 25 MHz input, as its log shows for the probe design:

::

   Info:     Input frequency of PLL 'pll.pll' is constrained to 25.0 MHz
   Info:     Derived frequency constraint of 125.0 MHz for net clk_tx
   Info:     Derived frequency constraint of 93.8 MHz for net clk_eng
   Info:     Derived frequency constraint of 125.0 MHz for net clk_sram
   Info:     Derived frequency constraint of 125.0 MHz for net clk_tx90

Because the derived constraints follow the dividers, a wrong divider would be
timed at its wrong frequency without an error. ``make pll-check``, a CI step,
therefore reads the PLL of the synthesized netlist and fails unless the VCO is
within 400 to 800 MHz and every output's divider, phase and FREQUENCY_PIN
attribute match the table of 1.1.

No false path is declared, because nextpnr ignores it. The crossings are
bounded as section 2 states instead.

1.3 Hold
--------

nextpnr 0.11 prints a hold path only when it violates, so the worst hold
slack of each clock is computed after routing by ``scripts/pnr_report.py``.
For every register input that is captured by the clock that launched it, the
slack is the minimum arrival time less the capturing clock pin delay and the
hold time of the input. The three terms are taken as given in the following
table.

==================== =========================================================
Term                 Source
==================== =========================================================
Minimum arrival      nextpnr detailed net timing of the routed seed, with the
                     launching clock pin delay, the fastest corner of every
                     cell delay and the routed wire delays
Capture clock delay  nextpnr routed delay to the clock pin, read through its
                     Python interface (``scripts/pnr_clock_pins.py``)
Hold time            largest of the three corner values of the pin in the
                     Trellis speed grade 8 database
==================== =========================================================

This is the analysis that nextpnr applies to the paths it reports as
violations. A probe with a LUT-delayed clock
(``tests/cases/pnr_check/hold_probe.v``) gives a violation whose report shows
the same clock-to-output (0.33 ns) and hold time (0.23 ns) for a flip-flop.
The model leaves two things out. The primary clock network is modelled as 0
ns to every pin, so all 50,127 clock pins of each routed seed read 0 ps and
clock skew does not enter the slack. Wire delays have one value for both
corners, and no derate is applied. The delayed pad inputs, whose IOLOGIC
feeds its own DI (40 pins), and the paths to or from a pad are left to the
budgets of section 4, and paths between unrelated clocks to section 2. A
slack at or below 0 fails the seed, as does any hold violation in the log.

2 Clock crossings
=================

Every crossing between domains uses one of five synchronizers: the two-flop
synchronizer for a level, the toggle pulse synchronizer, the library
dual-clock FIFO (cda_async_fifo), the feed port's own FIFO, and the
four-phase toggle handshake of the register bus. The crossings are given in
the following table.

==== ============================ ======================== ===== ============================== ==============================================
No.  Crossing                     Direction                Count Synchronizer                   Bound
==== ============================ ======================== ===== ============================== ==============================================
1    feed record FIFO             rx_clk[n] to clk_eng     6     feed FIFO, 128 records         pointer path at most 8.0
2    link up, clock alive, reset  rx_clk[n] to clk_eng     18    two-flop                       level, at most 10.667 (derived)
3    SRAM request FIFOs           clk_eng to clk_sram      3     cda_async_fifo, 16 deep        pointer path at most 8.0, memory 16.0 (derived)
4    SRAM return FIFO             clk_sram to clk_eng      1     cda_async_fifo, 512 deep       pointer path at most 8.0
5    sram_idle, SRAM in reset     clk_sram to clk_eng      2     two-flop                       level, at most 10.667 (derived)
6    publish FIFOs                clk_eng to clk_tx        2     cda_async_fifo, 512 words      pointer path at most 8.0
7    register bus                 clk_host to each slave   9     four-phase toggle handshake    field path at most the slave period
8    register response            each slave to clk_host   9     same handshake                 field path at most 16.7
9    venue enables                clk_host to clk_eng      6     two-flop per bit               levels, at most 10.667 (derived)
10   host fault command           clk_host to clk_eng      6     toggle pulse                   toggle at most 10.667 (derived)
11   DOMAIN_RESET                 clk_host to each domain  9     toggle pulse                   toggle at most the domain period (derived)
12   RESET_STATUS, PLL lock       each domain to clk_host  10    two-flop                       level, at most 16.667, lock none (derived)
13   cda_async_fifo reset         both sides of each FIFO  18    two-flop, three per FIFO       level, at most the receiving period (derived)
14   feed FIFO reset              both sides of each FIFO  24    two-flop, four per FIFO        level, at most the receiving period (derived)
15   reset pin, PLL lock          pin to every domain      10    reset synchronizer             none, asynchronous assert (derived)
16   accepted-delta count         clk_eng to clk_tx        2     8-bit gray count, two-flop     gray path at most 8.0 (derived)
17   read-delta count             clk_tx to clk_eng        2     8-bit gray count, two-flop     gray path at most 8.0 (derived)
18   PHY reset                    clk_host to clk_tx       1     two-flop                       level, at most 8.0 (derived)
19   host reset                   clk_host to each slave   24    two-flop, set by the reset     level, at most the receiving period (derived)
==== ============================ ======================== ===== ============================== ==============================================

cda_async_fifo is the one FIFO for every crossing but the feed ports. Its
write_ready and write_used are registers. They count a write from the next
cycle and see a read on the fourth write clock edge after it, so write_used
is an upper bound on the words in the memory, and a writer may test
write_ready in the same cycle as it raises write_valid. read_valid is a
register, and read_used is a lower bound taken from read-side flops. The
word held in the read data register is not counted in either. Its reset is a
handshake. The side that is reset holds its request until it has seen the
other side in reset. The write side clears its pointers only while it sees
the read side in reset, and it leaves reset, showing full until then, only
after the read side has left. The read side shows empty while in reset and
while the write side is in reset. A reader therefore never samples a write
pointer that jumps back, and a short reset of either side cannot be missed.

The feed FIFO stays a separate design for two reasons. It commits a frame
only when its FCS is good and rolls back a bad one, together with the
expected sequence number (specification, sections 2.4 and 10.6), and the
pointer that the read side sees follows the commit one record per cycle,
because a commit moves the write pointer by a whole frame and a gray pointer
may change by one step only. A 133-bit record is also written and read as
four 36-bit rows, so 128 records fit one DP16KD, where the library FIFO keeps
one entry per word and would need four. Its write-side full flag is a
register.

The feed FIFO's reset is the handshake of the library FIFO, applied to the
two pointers that cross. The side that is reset holds its request until it
has seen the other side in reset. The write pointer shown to the read side
stands still from the reset until the write side sees the read side in reset,
is cleared while it does, and moves again only after the read side has been
seen to leave. The read pointer is cleared only while the read side is in
reset and sees the write side in reset or holding its request, and the write
side holds its copy of the read pointer in reset until the read side has
left. Neither side therefore samples a pointer that jumps.

The rest of the write side leaves a port reset on the fourth rx_clk edge after
its domain, so a frame that starts at once is received. Its records are shown to
the read side once the handshake has ended, which after a 16-cycle
``DOMAIN_RESET`` is at most four rx_clk and three clk_eng cycles (64 ns) after
the release, well before the FCS of the shortest accepted frame (70 bytes,
560 ns) commits it. An engine reset resets the write side as well, and a
stopped receive clock keeps the engine side empty until the clock returns. In
simulation the FIFO stops with an error when either pointer changes by more
than one bit while the other side samples it.

A reset of the sending side clears its toggle, which the receiving side
would read as a new transfer. Each receiver of a toggle from clk_host (the
nine register crossings and the fifteen toggle pulses of the fault command
and DOMAIN_RESET) therefore synchronizes the host reset as well. While it
sees the host in reset it takes the current toggle as its reference and
accepts nothing, and it trusts a toggle again only after it has seen the
release. The toggle is compared one register later than the reset is
seen, so the skew between the two synchronizers cannot let a cleared
toggle through first. A register crossing also holds its answer toggle
unequal to the request while it sees the host in reset, so the host sends
its first request only after the slave has seen the release. A toggle pulse
sent within three destination cycles of that point is lost, which a host
write, at least seven bridge cycles long, cannot do. Synthesis merges the
host reset synchronizers of the six fault command pulses into that of the
clk_eng register crossing, because they have the same input, clock and
reset, so the routed design has 18 of the 24, and the crossing check counts
them so. The receive reset of each feed port reaches clk_eng through a
third two-flop synchronizer of the port's monitor, which raises the port
fault, and row 2 counts it.

The host reset also sets each of these synchronizers directly, without the
destination clock. A receiver whose clock is stopped for the whole host reset
therefore finds the synchronizer set when its clock runs again, takes the
cleared toggle as its reference and accepts nothing. A register crossing
follows the request toggle in this way even while an access is under way.
The host reset does not clear the request fields, so an access that the slave
had started completes as it was sent and is answered once, to no one. A
request that the slave had not started when it saw the reset is dropped.

The register slaves are the six feed ports, the clk_eng block, the SRAM
controller and the publish ports, which share clk_tx. Every register access
of a slave, the cost tables and PORT_TABLE included, crosses through that
slave's handshake.

The bounds are the largest routed delay allowed from the source flop to the
first synchronizer flop. A gray pointer changes one bit per step, so a
sample is either the old or the new pointer as long as the bits arrive
within one period of the faster clock, which is 8.0 ns for every FIFO here.
The two gray counts of rows 16 and 17 follow the same rule. The accepted-delta
count changes by one per clk_eng cycle at most and the read-delta count once
per delta, every 80 ns at most. Handshake fields are held from the request
until the acknowledge returns and are sampled three destination cycles after
the request toggle, so a field path within one destination period is safe.
A toggle pulse survives only if the next pulse comes three destination cycles
later, and a host write takes at least seven bridge cycles (117 ns). The
clock alive toggle of row 2 changes every 64 ns. These bounds must be checked
in the routed delays of every seed.

The bounds marked derived were added when the routed delays were first
checked, because those rows had no figure. A level or toggle must reach its
first synchronizer flop within one period of the receiving clock. The cycle
counts of this section and of section 3 (the read side reset two or three
clk_eng cycles after a port reset, a toggle lost within three destination
cycles, the toggle compared one register after the host reset is seen)
assume that the change is sampled on the first or second receiving edge after
it, and the last of these needs the toggle and the reset to arrive within one
period of each other. The SRAM request FIFOs keep their words in distributed
RAM, so a path also runs from the write clock through the memory to the read
data register. A word is read no sooner than two read cycles after its
pointer reaches the first synchronizer flop, so that path is held to two
clk_sram periods (16.0 ns). The block RAM FIFOs have no such path in the
fabric. The reset pin and PLL lock have no clock, so no delay bound can be
placed on them, and only their synchronizers are checked. Row 5 counts
sram_idle and the SRAM controller's in_reset, which is the read side reset of
the return FIFO and follows that FIFO's own reset synchronizers (row 13).

``scripts/check_crossings.py`` applies this table to a routed seed, and
``make pnr`` runs it. It finds every path whose launch and capture clocks
differ, through any logic, in the routed netlist, asynchronous resets
included, and fails on a path that no row lists, on a listed crossing or
synchronizer flop that is missing, on logic before the first synchronizer
flop outside the handshake fields and the reset sources, and on a delay over
its bound. The delay is the arrival that nextpnr reports at the first
synchronizer flop, which is the clock to output of the source flop with the
routing and any logic. nextpnr does not time the write clock to output arc
of distributed RAM, so the memory path of row 3 is bounded from the read
address path through the same LUT instead. Clock insertion delay, setup time
and the difference between corners are not part of the figure.

clk_tx and clk_tx90 do not exchange data. The TXC output flops take the
constants 1 and 0, so no path starts in clk_tx and ends in clk_tx90. The SRAM
read data is captured by clk_sram itself, and the returned SRAM clock clocks
nothing, so neither is a crossing.

3 Resets
========

Every domain has its own reset, asserted asynchronously and released by a
three-flop synchronizer on the third rising edge of the domain clock after
every source has cleared. The sources of each domain are given in the
following table.

============ ============================================== ==================
Domain       Sources                                        Release clock
============ ============================================== ==================
rx_clk[n]    reset_n, DOMAIN_RESET bit n                    rx_clk[n]
clk_eng      reset_n, PLL not locked, DOMAIN_RESET bit 6    clk_eng
clk_sram     reset_n, PLL not locked, DOMAIN_RESET bit 7    clk_sram
clk_tx       reset_n, PLL not locked, DOMAIN_RESET bit 8    clk_tx
clk_host     reset_n                                        clk_host
============ ============================================== ==================

The TXC output flops on clk_tx90 have no reset, so TXC runs whenever the PLL
is locked and no reset crosses from clk_tx to clk_tx90. A DOMAIN_RESET
bit holds its domain in reset for 16 cycles of that domain's clock. A loss of
PLL lock resets clk_eng, clk_sram and clk_tx at once, and they are released
independently after lock returns.

Each dual-clock FIFO holds a reset of either side until the other side has
seen it through its own two-flop synchronizer, so no transfer crosses while
either side is in reset (section 2). The register handshake answers
STATUS_TIMEOUT while its slave domain is in reset. What a reset of each
domain does to the appliance's state is stated in the specification,
section 8.

A receive domain whose clock has stopped can enter reset but cannot leave it,
and its DOMAIN_RESET pulse arrives only when the clock runs again. A host
reset before that drops the pulse (section 2). Its port is
faulted by the stopped-clock detector in either case. The bridge clock runs
only while the bridge is in synchronous FIFO mode, so clk_host stays in reset
until the host has configured the bridge.

4 Interface timing
==================

4.1 Figures used
----------------

The device figures come from the speed grade 8 timing database of Project
Trellis, which nextpnr also reads. They are given in the following table.

================================================ ======= =======
Figure                                           Min     Max
================================================ ======= =======
LVCMOS25 input buffer, pad to fabric             0.826   0.876
LVCMOS25 output buffer, IOLOGIC to pad           1.736   1.766
LVCMOS33 input buffer                            0.921   0.970
LVCMOS33 output buffer                           1.819   2.193
LVCMOS33 output enable to pad                    2.113   2.542
PIO to IOLOGIC, IOLOGIC to PIO (nextpnr)         0.050   0.100
IDDRX1F setup, hold                              0.305   0.197
Input register setup, hold                       0.317   0.258
ODDRX1F clock to output                          0.739   0.743
Output register clock to output                  1.018   1.018
Output enable register clock to output           0.763   0.763
================================================ ======= =======

nextpnr 0.11 models the primary clock network as 0 ns and the step from a
clock pin to its buffer as 0.25 ns, and it does not time paths that start or
end at a pad. The interface budgets below are therefore worked by hand, with
the following assumed figures. Every one of them is marked assumed and must
be replaced by a measured or data sheet value when one is available.

======================================================== ======= ======= ======================
Assumed figure                                           Min     Max     Basis
======================================================== ======= ======= ======================
Primary clock insertion, PCLKT pin buffer to IOLOGIC     1.00    1.50    assumed, device
DELAYG tap                                               0.020   0.030   assumed, 25 ps nominal
PLL output phase error, CLKOP to CLKOS3                  -0.10   0.10    assumed, device
Skew of two primary clocks at one bank                   -0.15   0.15    assumed, device
Skew of one primary clock along the top edge             -0.15   0.15    assumed, device
Output duty-cycle distortion                             -0.10   0.10    assumed, device
RGMII trace mismatch within a port                       -0.05   0.05    assumed, board
SRAM trace, one way, every SRAM line                     0.45    0.60    assumed, board
Bridge trace, one way                                    0.30    0.50    assumed, board
======================================================== ======= ======= ======================

4.2 RGMII receive
-----------------

The feed PHYs run with their receive delay enabled (RGMII-ID), so RXD and
RX_CTL are centred between RXC edges at the FPGA pins. The PHY is assumed to
hold the data valid for 1.2 ns before and 1.2 ns after each RXC edge. RXC
reaches the IDDRX1F through the primary clock network, which is slower than
the data's direct path, so a DELAYG with DEL_MODE USER_DEFINED delays every
RXD and RX_CTL input. The budget is given in the following table, with times
measured from an RXC edge at the FPGA pin.

=========================================== ======= ======= ========
Term                                        Min     Max     Source
=========================================== ======= ======= ========
Data valid before the edge, less mismatch   1.15            assumed
Data valid after the edge, less mismatch    1.15            assumed
Clock at IDDRX1F (buffer + insertion)       1.826   2.376   derived
Data path (buffer + PIO)                    0.876   0.926   Trellis
DELAYG, 46 taps                             0.920   1.380   assumed
Setup margin                                0.365           derived
Hold margin                                 0.373           derived
=========================================== ======= ======= ========

The setup margin is 1.15 + 1.826 - 0.926 - 1.380 - 0.305, and the hold margin
is 1.15 + 0.876 + 0.920 - 2.376 - 0.197. The tap count balances the two
margins against the spread of the tap delay. The margins for other settings
are given in the following table.

==================================== ======== ======== ========
Setting                              Taps     Setup    Hold
==================================== ======== ======== ========
no delay                             0        1.745    -0.547
DEL_MODE SCLK_CENTERED (nextpnr)     39       0.575    0.233
DEL_MODE USER_DEFINED, DEL_VALUE 46  46       0.365    0.373
==================================== ======== ======== ========

Without a delay the hold time fails. DEL_VALUE 46 is used. The probe design
showed that nextpnr packs the DELAYG with the IDDRX1F into one IOLOGIC and
writes the value to the bitstream.

4.3 RGMII transmit
------------------

RGMII transmit drives TXD and TX_CTL through ODDRX1F on clk_tx, and TXC
through ODDRX1F on clk_tx90 with the constant inputs 1 and 0. TXC therefore
leaves 2.000 ns after every data transition, which centres it in the 4.000 ns
data bit. The PHYs must therefore run with the transmit delay off and the
receive delay on. The PHY input
is assumed to need 1.0 ns of setup and 1.0 ns of hold. The budget is given in
the following table.

=========================================== ======= ========
Term                                        Value   Source
=========================================== ======= ========
TXC after data, nominal                     2.000   PLL
PLL output phase error                      0.100   assumed
Skew of clk_tx and clk_tx90                 0.150   assumed
Output path spread, ODDRX1F and buffer      0.034   Trellis
Duty-cycle distortion                       0.100   assumed
Trace mismatch                              0.050   assumed
Worst TXC position, each side               1.566   derived
Setup margin                                0.566   derived
Hold margin                                 0.566   derived
=========================================== ======= ========

The feed PHYs get TXC in the same way from clk_tx90. Their TXD and TX_CTL
are tied low, so they need no register and carry no timing.

4.4 SRAM
--------

The SRAM is a 1M x 36 pipelined NoBL part at 3.3 V. The figures of a typical
200 MHz grade are assumed and given in the following table.

================================================ ======= =========
Figure                                           Value   Basis
================================================ ======= =========
Clock cycle time, min                            5.0     assumed
Clock to output, max (tCO)                       3.2     assumed
Output hold, min (tDOH)                          1.5     assumed
Setup of address, control and data, min          1.5     assumed
Hold of address, control and data, min           0.5     assumed
Clock to output driven, min (tCLZ)               1.0     assumed
Clock to output released, max (tCHZ)             3.2     assumed
================================================ ======= =========

Every SRAM output of the FPGA leaves from an output register on clk_sram, and
the read data enters through an input register on clk_sram. sram_clk is
forwarded by an ODDRX1F on clk_sram with D0 = 0 and D1 = 1, so it rises on
the falling edge of clk_sram. The 180 degrees between launch and the SRAM
clock are set in that flop rather than in the PLL, because a PLL phase on
CLKOS2 would move the launch, the capture and sram_clk together and change
nothing. At the SRAM, an address launched on a clk_sram edge is sampled 7.0
to 7.7 ns later, so clk_sram leads sram_clk at the SRAM by 180 degrees plus
3.0 to 3.7 ns. Times in the following tables are measured from the clk_sram
edge that launches an address, and the write figures hold for data and byte
writes as well.

================================================ ======= ======= =========
Write term                                       Min     Max     Source
================================================ ======= ======= =========
Output at the FPGA pad                           2.937   3.311   Trellis
Output at the SRAM, with trace and skew          3.237   4.061   derived
sram_clk at the SRAM, half period +/- 0.10       7.008   7.736   derived
Setup margin, 7.008 - 4.061 - 1.5                1.447           derived
Hold margin, 8 + 3.237 - 7.736 - 0.5             3.001           derived
================================================ ======= ======= =========

A pipelined SRAM drives the data of an address sampled at its edge S0 after
its edge S1 and holds it past S2. The read budget is given in the following
table.

================================================ ======= ======= =========
Read term                                        Min     Max     Source
================================================ ======= ======= =========
Data valid at the SRAM from S0 + 8 + tCO                 18.936  derived
Data held at the SRAM until S0 + 16 + tDOH       24.508          derived
Data window at the input register                25.929  20.556  derived
Capture edge, clk_sram edge 3 with skew          23.850  24.150  derived
Setup margin, 23.850 - 0.317 - 20.556            2.977           derived
Hold margin, 25.929 - 24.150 - 0.258             1.521           derived
================================================ ======= ======= =========

The window row gives the earliest end (min) and the latest start (max) of the
valid data at the input register, after the return trace, the input buffer
and the PIO step. The read latency is therefore 3 clk_sram cycles. The data
of an address launched by the output registers on edge n is captured by the
input registers on edge n + 3. The SRAM controller counts the same delay from
its own address register, one stage before the output registers, so its
parameter READ_LATENCY is 4.
Both margins stay positive for any one-way trace from 0 to 2.0 ns.

The data bus turns around without a dead cycle only from read to write. The
cases are given in the following table, as the gap between one driver
letting go and the other starting, at the SRAM pins.

================================================ ========= =====================
Sequence                                         Gap       Rule
================================================ ========= =====================
read, then write in the next cycle               0.340     allowed
write, then read in the next cycle               -4.147    not allowed
write, one deselect cycle, then read             3.853     allowed
================================================ ========= =====================

The FPGA releases DQ only with the output enable launched after the write
data's cycle, 3.0 to 3.4 ns after that edge, while the SRAM turns on 1.0 ns
after its clock. The controller must therefore leave one deselect cycle
between a write and a following read. A read-modify-write then takes three
cycles, 41.7 M updates/s at 125 MHz against the 12 M/s needed.

The gaps assume the output enable sits in the output enable register of each
DQ pad. That needs one OFS1P3DX per pad, kept so that yosys does not merge the
36 identical flops, driving the T input of a BB primitive directly. An
inferred tristate (enable ? data : 'z) leaves an inverter between the flop
and the pad, and the flop then stays in the fabric. Its longer path only
widens the read-to-write gap, and the write-to-read rule still holds while
the enable reaches the pad buffer within 4.7 ns of the clock edge.

sram_clk_fb_out is driven exactly like sram_clk, and the board routes it back
to sram_clk_fb_in on PCLKT0_1 with the length of the sram_clk trace plus a DQ
trace. The returned clock therefore has the phase of read data at the FPGA
pins, and it is a probe point for measuring the round trip at bring-up.

Read data is captured on clk_sram, and sram_clk_fb_in is left without a load
in the logic. The budget above keeps 2.977 ns of setup and 1.521 ns of hold
on clk_sram edge 3 for any one-way trace from 0 to 2.0 ns, so a capture on
the returned clock would only add a clock domain and a crossing into
clk_sram. The pair stays in the pin plan and its input keeps its pin, I/O
standard and FREQUENCY constraint, so a board whose traces fall outside that
range can move the capture to the returned clock without a pin change.

4.5 USB FIFO bridge
-------------------

The bridge is an FT232H-class synchronous FIFO. Its outputs (D, RXF#, TXE#)
are assumed valid 1.0 to 7.15 ns after its CLKOUT rises, and its inputs (D,
RD#, WR#, OE#) are assumed to need 8.0 ns of setup and 0 ns of hold. CLKOUT
enters on PCLKT7_0 and clocks the I/O registers directly, so it reaches them
2.221 to 2.970 ns after it leaves the bridge. The bridge's short minimum
clock to output is less than that, so every bridge output is delayed by a
DELAYG of 100 taps before its input register. The budget is given in the
following table, with times measured from a CLKOUT edge at the bridge.

===================================================== ======= ======= =========
Term                                                  Min     Max     Source
===================================================== ======= ======= =========
CLKOUT at the IOLOGIC                                 2.221   2.970   derived
Bridge output at the input register, 100 taps         4.271   11.670  derived
Input setup margin, 16.667 + 2.221 - 0.317 - 11.670   6.901           derived
Input hold margin, 4.271 - 2.970 - 0.258              1.043           derived
Input hold margin without the delay                   -0.957          derived
FPGA output at the bridge                             5.458   6.781   derived
Output setup margin, 16.667 - 8.0 - 6.781             1.886           derived
Output hold margin                                    5.458           derived
===================================================== ======= ======= =========

The bridge starts to drive D only after it has sampled OE# low, so releasing
the FPGA drivers in the cycle that asserts OE# leaves more than 10 ns
between the two drivers.

4.6 MDC and MDIO
----------------

MDC and MDIO are driven and sampled by flip-flops in the fabric on clk_host.
MDC runs at 1.875 MHz, 32 clk_host cycles a bit, with 16 cycles high and 16
low. MDIO changes on the clk_host edge that takes MDC low, so it is stable at
the PHY for 266.7 ns before and after each rising MDC edge. The PHY needs
10 ns of setup and hold, and on a read it drives MDIO 0 to 300 ns after the
rising MDC edge (IEEE 802.3, clause 22). The input flip-flop loads MDIO on
every cycle, and the bit is taken from it one cycle before the next rising
MDC edge, 516.7 ns after the edge that started the PHY's output. The budget
is given in the following table, in ns from the clk_host edge that launches
MDC or MDIO.

=============================================== ======= ======= =========
Term                                            Min     Max     Source
=============================================== ======= ======= =========
MDC flip-flop to pad                            4.346   4.740   nextpnr
MDIO data and enable flip-flops to pad          4.312   4.819   nextpnr
MDIO pad to input flip-flop                     3.123   4.008   nextpnr
PHY management trace, one way                   0.20    1.00    assumed
MDC at the PHY                                  6.282   7.506   derived
MDIO at the PHY                                 6.248   7.585   derived
Write setup, 266.667 + 6.282 - 7.585 - 10       255.364         derived
Write hold, 266.667 + 6.248 - 7.506 - 10        255.409         derived
Read data at the input flip-flop, latest                313.390 derived
Read setup, 516.667 - 313.390                   203.277         derived
Read hold, 16.667 + 10.431 - 0.232              26.866          derived
=============================================== ======= ======= =========

The routed figures span seeds 1 to 4 and include the flip-flop's clock to
output, and the buffers are the LVCMOS25 figures of section 4.1. The smallest
margin, 26.9 ns of read hold, is many times the 0.9 ns by which the routed
figures vary between seeds, and MDC and MDIO therefore need no I/O register. The fabric flip-flops
also let the host reset hold MDC low and MDIO released before the bridge
clock runs. The input flip-flop has no synchronizer. It can go metastable
when the PHY changes MDIO, but its value is used only in the sampling cycle,
when MDIO has been stable for more than 200 ns.

4.7 I/O cells in the routed design
----------------------------------

The budgets above hold only while each register sits in the I/O cell of its
pad. ``scripts/check_io_cells.py`` reads every pad of the routed design, the
IOLOGIC or SIOLOGIC beside it, the registers in use, their clock and the
DELAYG value, and compares them with the rules of the following table. A
register in the fabric, a different clock or tap count, a pin that matches no
rule, or a rule with the wrong number of pins fails the seed. The last column
gives what was found on the routed seeds 1 to 4 of commit 91c37fd.

=================================== ===== =================== ========== ===== ========================
Pins                                Count Registers           Clock      Taps  Found on seeds 1 to 4
=================================== ===== =================== ========== ===== ========================
feed_rxd, feed_rx_ctl               30    IDDRX1F             rx_clk[n]  46    as planned
pub_txd, pub_tx_ctl                 10    ODDRX1F             clk_tx     0     as planned
pub_txc, feed_txc                   8     ODDRX1F             clk_tx90   0     as planned
sram_clk, sram_clk_fb_out           2     ODDRX1F             clk_sram   0     as planned
SRAM address, control, byte writes  31    output              clk_sram   0     as planned
sram_dq[34:0]                       35    output, enable,     clk_sram   0     as planned
                                          input
sram_dq[35]                         1     output, enable      clk_sram   0     as planned
usb_d                               8     output, enable,     clk_host   100   as planned
                                          input
usb_rxf_n, usb_txe_n                2     input               clk_host   100   as planned
usb_rd_n, usb_wr_n, usb_oe_n        3     output              clk_host   0     in the fabric
phy_mdc, phy_mdio                   2     none                clk_host         in the fabric, 4.6
feed_txd, feed_tx_ctl, usb_siwu_n   31    none, constant                       as planned
clock pins                          9     none, clock input                    as planned
pub_rxc, pub_rx_ctl, pub_rxd        12    none, no load                        as planned
reset_n, phy_reset_n, led           6     none                                 as planned
=================================== ===== =================== ========== ===== ========================

A feed_rxd bit belongs to port n = bit / 4. The clock pins are feed_rxc,
usb_clkout, clk_25m and sram_clk_fb_in. sram_dq[35] holds the spare bit
of the SRAM word, which is written 0 and ignored on read (specification,
section 5.1), so synthesis leaves it no input register. The publish PHYs'
receive pins are in the pin plan but unused.

The three bridge strobes RD#, WR# and OE# are output registers with an
asynchronous preset (OFS1P3BX, the reset on PD), so that they are high from
the reset on, before the bridge clock runs. Up to commit 91c37fd they were
fabric flip-flops, and the check failed every seed of that commit on them.

5 Status
========

The clock plan and the pin plan were checked with nextpnr-ecp5 0.11 on a
probe design that has the ports of ``cda_top``, the PLL wrapper, IDDRX1F and
DELAYG (46 taps) on every RGMII receive pin, ODDRX1F on every RGMII transmit
pin and on sram_clk, I/O registers on the SRAM and bridge pins, and DELAYG
(100 taps) on the bridge inputs. It placed, routed and packed with no
warning, the PLL constraints were derived as shown in section 1.2, and the
delay values appeared in the bitstream configuration. A second probe placed
the DQ output enables in the output enable registers of all 36 pads in the
form that section 4.4 gives. Every assumed figure of section 4.1 is
unmeasured.

The release seeds 1 to 4 were routed from commit 37124c1 and judged by
``scripts/pnr_check.sh`` in ``make release`` (Release 1.0). Every seed meets
every clock of section 1, reports no hold violation, has every pad as
section 4.7 expects and every crossing of section 2 within its bound. The
results are given in the following table (MHz, hold slack in ns). Each
receive clock column gives the lowest of the six.

===== ======= ======= ======== ========= ======== ===== ========= =========
Seed  clk_eng clk_tx  clk_sram rx_clk    clk_host Hold  I/O cells Crossings
===== ======= ======= ======== ========= ======== ===== ========= =========
1     97.52   140.69  168.07   140.51    123.52   0.407 pass      pass
2     96.66   144.63  161.68   134.81    122.23   0.407 pass      pass
3     99.33   145.37  156.03   148.59    121.36   0.407 pass      pass
4     102.19  140.94  161.42   142.67    129.87   0.407 pass      pass
===== ======= ======= ======== ========= ======== ===== ========= =========

The worst hold slack of every clock is 0.407 ns, set by a flip-flop that
feeds the M input of a flip-flop beside it, 0.639 ns of arrival against
0.232 ns of hold. It is larger than the assumed skew of one primary clock in
section 4.1, which the model of section 1.3 leaves out.

The worst routed delay of each crossing over the four seeds is given in the
following table (ns), with the number of instances found on every seed.
Synthesis merges the host reset synchronizers of the six fault command
pulses into that of the clk_eng register crossing, so row 19 finds 18 of
its 24, as section 2 states.

==== ================================== ====== ===== ====== =========
No.  Crossing                           Worst  Seed  Bound  Instances
==== ================================== ====== ===== ====== =========
1    feed record FIFO                   2.397  4     8.000  6
2    link up, clock alive, in reset     2.326  3     10.667 18
3    SRAM request FIFOs                 1.631  3     8.000  3
3    SRAM request FIFOs, memory         3.263  1     16.000 3
4    SRAM return FIFO                   1.391  1     8.000  1
5    sram_idle, SRAM in reset           1.451  4     10.667 2
6    publish FIFOs                      1.373  1     8.000  2
7    register bus, fields               3.691  4     8.000  9
7    register bus, request toggle       2.551  3     8.000  9
8    register response, answer toggle   2.133  4     16.700 9
8    register response, fields          3.882  3     16.700 9
9    venue enables                      1.659  1     10.667 6
10   host fault command                 1.581  4     10.667 6
11   DOMAIN_RESET                       1.545  3     8.000  9
12   RESET_STATUS                       2.872  3     16.667 9
12   PLL lock                           none   -     none   1
13   cda_async_fifo reset               1.200  3     8.000  18
14   feed FIFO reset                    1.865  3     8.000  24
15   reset pin, PLL lock                7.814  4     none   10
16   accepted-delta count               1.122  3     8.000  2
17   read-delta count                   1.173  4     8.000  2
18   PHY reset                          1.686  2     8.000  1
19   host reset, register crossings     5.031  3     8.000  9
19   host reset, toggle pulses          2.961  4     8.000  9
==== ================================== ====== ===== ====== =========

The register field figures of rows 7 and 8 are taken at flops that the
slave's own clock also reaches, where the report does not say which arrival
belongs to which clock, and each is the largest arrival within the worst
path of its pair of clocks. The memory figure of row 3 is an upper bound,
because nextpnr does not time the write clock to output arc of distributed
RAM. PLL lock has no timed path at all. Clock insertion delay and corners
other than the speed grade 8 figures of nextpnr were not checked. Every
assumed figure of section 4.1 is unmeasured.
