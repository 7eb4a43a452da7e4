# Four-State Run after Reset

## 1 Run

`make tb-fourstate` on commit 0e15db4 (Icarus Verilog 13.0, yosys 0.69 with
read_slang) passed in 109 s of wall time, of which the simulation took 95 s
and 0.4 GB. `make tb-fourstate-test` on the same commit passed all eight of
its cases in 189 s.

    fourstate: 11 of 18 register-driven pins unknown at 1 ns
    fourstate: reset ends at 2053.333 ns
    fourstate: 0 rising edges of sram_clk and 4 of feed_txc[0] from PLL lock to reset end
    fourstate: 6250 rising edges of feed_txc[0], 6248 SRAM selects
    fourstate: 0 feed transmit cycles, 0 publish transmit cycles, 0 bridge strobe cycles
    fourstate: PASS, no unknown pin in a window of 50000 ns, from 2053.333 ns to 52053.333 ns

The testbench (`tb/fourstate/tb_fourstate.sv`) starts every design register
at X and initialises none. It runs the 25 MHz oscillator, the six feed
receive clocks at their own drift (+100 to -100 ppm), usb_clkout at 60 MHz
and the SRAM feedback trace. reset_n is held low for 1 us, and the PLL model
locks at 2,020 ns. Reset ends when reset_n is high, the PLL has locked and
every domain reset and the PHY reset have been released, which is when
clk_eng leaves reset. From then on, for 50 us, every output and
bidirectional pin of cda_top is checked on each change, and the run fails on
an X or Z with the pin and the time.

## 2 Cause and Fix

Icarus cannot read the RTL as written. It rejects the named struct patterns
(delta_port, delta_unit, sram_controller), the `'{default: ...}` patterns of
cda_top, the unpacked array parameter and the `inside` operator of
publish_port. With those ten lines rewritten in a scratch copy, it then
aborts on an assertion (`elab_expr.cc:2677`) at the first member select of
an element of an unpacked array of packed structs (ladder_engine line 639).
The same abort is given by a ten-line module, and the RTL has 60 such
selects in four files, so the source route was given up without any RTL
change.

The run therefore simulates the RTL as elaborated by yosys. read_slang reads
the sources with `--keep-hierarchy`, and `hierarchy` and `proc` are the only
passes before `write_verilog`. The PLL model is kept out of the elaboration
as a black box and compiled from its own source, because read_slang drops
its delays. read_slang refuses `$error`, so the scratch copy turns the four
RTL checks into `$display("ERROR: ...")`, which fails the run.

The script refuses an elaborated design in which any register has an initial
value, except those that the source itself gives one. These are the feed
filter registers with a declaration initialiser (24), the 2-state walk
counter of the delta unit's check (1) and the six cost tables, which are
block RAM contents.

## 3 Results

The verdict before and after this run is given in the following table.

| Item | Before | After |
|---|---|---|
| Four-state run after reset | not run | pass, 50 us after reset, 27 pins watched |
| Unknown pins at 1 ns | not measured | 11 of 18 pins behind registers |
| Reset end | not measured | 2,053 ns |
| RTL changes for the run | none | none |

The self-test cases and their outcome are given in the following table. Each
fault is planted in a scratch copy and run in a 5 us window, except the
clean and early cases.

| Case | Fault | Result |
|---|---|---|
| clean | none | passes |
| mdio_reset | reset of the MDIO master's busy flop deleted | `FAIL phy_mdc is x at 2053.333 ns`, and phy_mdio |
| led_reset | reset of the LED flops deleted | `FAIL led is xxx1 at 2053.333 ns` |
| early | run stopped at a tenth of the window | no verdict line |
| unwatch | usb_siwu_n left out of the watched pins | `not watched: usb_siwu_n` |
| stopped_clock | feed_txc[0] forced low | `FAIL feed_txc[0] rose 0 times in the window` |
| init_check | every flop given an initial value of 0 by yosys | 3,149 registers refused |
| zero_init | the same design simulated | `FAIL no pin is unknown at power-up` |

sram_clk and sram_clk_fb_out are held low while clk_sram is in reset,
because their output DDR registers take rst_sram. The Interface document
(section 2.5) gives their state in reset as running while the PLL is locked.
feed_txc and pub_txc run through reset as specified. The run reports this
and does not judge it.

## 4 Not Covered

The run covers the elaborated RTL from yosys, not the source text that the
Verilator testbench simulates. Both turn a `case` with an unknown selector
into its default branch, which hides an X. The elaborated RTL propagates an
X through an `if`, which the source would not. The primitives are their
behavioural models, not the device cells.

Every input is held quiet. No feed frame arrives, the bridge has no byte to
send and no room to receive, and no MDIO frame is issued. The publish and
feed data pins, usb_d and the MDIO data were therefore checked only at rest,
and their qualifiers were never asserted. sram_a was checked in 6,248
selected cycles of the zero sweep, which lasts 2.1 ms and is still running
at the end. The SRAM is not modelled, and its pins are pulled up, so no read
data returns.

Every clock domain runs, but only the board reset is applied. A DOMAIN_RESET
of one domain, a loss of PLL lock, a stopped receive clock and the host
configuring the bridge are not exercised. The pin values were not compared
with the states in reset given in the Interface document (section 2). A flop
whose reset was removed is caught only if it is still unknown when the
window opens. The LED case is caught because clk_eng is the last domain to
leave reset. The receive domains leave reset at about 1,030 ns and clk_host
at 1,045 ns, so a reset-less flop in those domains whose next value does not
depend on itself would be known again long before 2,053 ns. The ERROR lines
of the RTL checks were not seen to fail the run, because no case fires one.