# Consolidated depth appliance

FPGA image for the LFE5U-85F-8BG554 that merges six gigabit venue feeds into
the bid and ask ladders of 512 instruments (32 levels each), keeps per-venue
quantities in an external 1M x 36 SRAM so a faulty venue can be purged, and
publishes top-ten deltas on two gigabit ports.

Test command: `make ci`

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, pinout, clock and reset plan, floorplan |
| rtl/ | SystemVerilog design, top level `cda_top` |
| constraints/ | pin and bank plan (LPF) |
| model/ | C++ reference model, replay driver and unit tests |
| tb/ | unit smoke testbenches (tb/unit) and the top-level Verilator testbench (tb/top) |
| formal/ | Murphi models of the venue protocol and the SRAM request pipeline |
| flow/ | synthesis, packing, floorplan, place-and-route and out-of-context timing scripts |
| scripts/ | checks, reports and CI steps |
| tests/ | scenario files (cases/), the planted-fault table and the listed misses |
| runs/ | short records of the runs that decided something |

## Make targets

| Target | What it does |
|---|---|
| `make ci` | lint, pin check, model tests, unit tests, short top-level testbench, synthesis, PLL check, packing, planted faults |
| `make model` | the two Murphi models (needs Debian's rumur) |
| `make pnr SEED=n` | full place and route of one seed into build/pnr/seedn (`ROUTER=router2` to change the router) |
| `make pnr-seeds SEEDS="1 2 3"` | several seeds side by side |
| `flow/ooc.sh TOP MHZ DIR SEEDS` | one unit placed and routed alone, every clock at MHZ (the feed and publish ports have their own scripts under tb/unit) |
| `make tb-long` | the twelve long top-level runs of specification 10.1: full rate at three feed framings, idle latency, hot instrument, six purges and out-of-range records, with their figures and the stage waits; 34 to 37 minutes with TB_JOBS=2 on a loaded machine, each run 2 to 7 minutes, so about 15 minutes with TB_JOBS=8 |
| `make coverage` | line coverage of the RTL under the short and long top-level scenarios, per unit |
| `make release` | every full-size result from committed files: CI, models, four seeds, long runs, bitstream |

`build/` holds every output and may be a link to a cache folder; nothing in it
is committed. Stages are redone when the content of their inputs changes.
CI installs its Debian packages itself and expects yosys, nextpnr-ecp5,
ecppack and Verilator on the path, as the machine image provides them.

## Status

Each row names the commit or run its figure comes from. The RTL, constraints
and flow of commit 21623ec are the current design; later commits change the
testbench, checks, planted-fault table and documents only, and commits
8cdf8a0, 61a7440 and 693d7a1 have the same RTL.

What is met, as the runs named here show:

| Check | Result | Run |
|---|---|---|
| CI on a clean clone | 9 of 9 steps pass in 24 min 37 s, on a machine also running three place-and-route runs and a coverage run | `.ci/run` with an empty HOME, commit fa6c05b |
| Lint of the whole design | clean (Verilator -Wall) | `make lint`, commit 21623ec |
| Pin plan | 190 ports on 190 of 259 pins, 13 bad cases rejected | `make lpf-check` |
| PLL settings | dividers, phases and attributes match the clock plan; 11 bad settings rejected | `make pll-check`, commit 21623ec |
| Reference model tests | 104 passed, 0 failed | `make model-test` |
| Unit tests | 10 of 10 units pass, each seen to fail on planted faults | `make unit` |
| Top-level testbench, short | 24 of 24 scenarios pass against the model, no listed miss (resets of each domain alone, bridge and every register, venue lifecycle, MDIO among them) | `make tb`, commit 61a7440 |
| Line coverage | 99.0% of Verilator's line points under the short and long scenarios together, every unit above 90% (Line Coverage, Top-Level Testbench) | `tb/top/coverage.sh short` and `long`, commits 693d7a1 and 0dadc2d |
| Engine op costs | UPDATE and CORRECT 6 cycles, READ 6 alone and 11 back to back, CLEAR 6, PURGE of a full ladder 12 (limits 6 and 12) | engine unit test, commit f35b808 |
| Block RAMs | 168 of 208 DP16KD (the architecture allows 172), delta unit 15 | `make synth`, commit 21623ec |
| Synthesis | 43,481 LUT4, 5,617 CCU2C, 51,932 FF, 168 DP16KD, 1 EHXPLLL | `make synth`, commit 21623ec |
| Purge within 1 ms | 627 to 856 us in all six purge runs: gap, lost link and stopped clock under full rate, the hot model, a 60/40 split, and a second venue faulting half way through a sweep (each venue timed from its own fault) | Long Runs of the Traffic Models (runs/long_runs.md), commit 8cdf8a0 |
| Port recovery after a balanced purge | 1.02 to 1.19 ms against the bound of 2.07 ms | same run |
| Full-rate p99.9, 4-record feed frames | 3,270 ns (limit 5 us) | same run |
| Unloaded latency, one-record frames | 662 ns at most over every feed and publish port (limit 1 us) | tb_long_idle, same run |
| Full rate counted | 11.98 to 12.15 M updates/s giving 12.66 to 12.83 M deltas/s | same run |
| Planted faults in CI | 9 of 9 caught: two in the feed FIFO (unit test), one pin (LPF check), one PLL divider (PLL check on the synthesized clocks), and one each in the engine, delta unit, SRAM controller, merge and venue control (top-level testbench); every check first passes without its fault | `make mutation` |

Every unit was also placed and routed alone, at a target a third above its
clock, with the results in the following table (seeds 1 / 2 / 3, MHz).

| Unit | Clock, target | Result | Run |
|---|---|---|---|
| ladder_engine | clk_eng, 125 | 131.61 / 139.12 / 134.92 | `flow/ooc.sh`, commit f35b808 (runs/engine_ooc.md, section 8) |
| delta_unit | clk_eng, 125 | 128.32 / 137.51 / 126.26 | `flow/ooc.sh`, commit e43d2d2 (runs/delta_ooc.md) |
| merge_adjust | clk_eng, 125 | 147.73 / 150.42 / 141.68 | `flow/ooc.sh`, commit 4220d38 (runs/merge_ooc.md) |
| venue_control | clk_eng, 125 | 144.40 / 138.75 / 134.68 | `flow/ooc.sh`, commit ac30083 |
| sram_controller | clk_sram, 166 | 172.21 / 181.49 / 192.16 | `flow/ooc.sh`, commit 363b297 |
| feed_port | rx_clk, 166 | 210.0 / 191.2 / 192.2 | `tb/unit/feed/ooc.sh`, commit 53d8d09 (before the feed FIFO's read change) |
| publish_port | clk_tx, 166 | 186.32 / 185.22 / 181.52 | `tb/unit/publish/ooc.sh`, commit 4f58537 |

What is not met or not run is listed under known issues.

## Known issues

Targets are never eased; each item says what was run and what limits it.

1. **clk_eng is not closed on the device, and the current design has no
   routed timing.** The current design (commit 21623ec) was placed on seeds
   1 to 3 with the RAM floorplan, at 60,643 LUT cells (72%), 51,768
   flip-flops (61%), 168 DP16KD and 190 I/O, and the placer estimated
   clk_eng at 44.94 / 50.42 / 57.21 MHz against 93.75. Router1 had 32,000 to 33,000
   arcs left to route on the three seeds after 100 minutes, when the
   runs were stopped, so no clock of this design has a routed figure. The
   last routed runs (Whole Design, Place and Route, section 7) are of commit
   fc27cab, with the one-op engine before its READ and PURGE change: clk_eng
   75.64 / 76.80 MHz, limited by the engine-domain port table select (now
   written and read over three cycles), clk_tx 128.57 / 124.08 (seed 2
   missed by 1%, publish port 0's register logic placed by the clk_tx
   register crossing, now behind two register stages), and one feed clock at
   114.63 MHz on seed 1. Every unit alone meets its target a third above its
   clock; the whole device takes back more than that, mostly in routing.
2. **Routing of the current design is slow.** The engine's ladder copy and
   second gather bus, which make READ and PURGE fit 12 cycles, add about
   4,000 LUT cells and 3,150 flip-flops a side. The placed wire length rose
   from about 424,000 to 554,000, and router1 needed more than twice as long
   as before (over 100 minutes, against 21 to 25). router2 on the same
   netlist diverged (overused wires rose from 40,370 to 51,217 by iteration
   17), and `--tmg-ripup` on commit 9502150 had not finished after 49
   minutes. Both were stopped.
3. **p99.9 latency at full rate is met only with 4-record feed frames.**
   On commit 8cdf8a0 (tb_long_rate_4, _8, _16, each 204,000 records on one
   seed) the p99.9 was 3,270 ns with frames of 4 records, 5,883 ns with 8 and
   10,141 ns with 16, against 5 us; the adjust-drop run (8-record frames)
   gave 5,688 ns and the lost-link purge run 6,693 ns outside its purge
   window. All are listed misses. The tail is made at the publish port: a
   feed frame's records reach their ports together and wait in the delta
   unit's port queue (p99.9 1.9 us with 8 records, 6.0 us with 16) and then
   in the publish FIFO and on the wire (3.7 to 3.8 us). The specification
   marks the framing as assumed and judges each of the three against 5 us
   (10.1); the architecture's queueing estimate gave about 4, 7 and 10 us.
   A figure within a few hundred ns of 5 us can pass or fail with the seed.
4. **Hot instrument latency.** Every update on one instrument side at
   12 M/s is sustained with the model check clean, but its p99.9 is 15,486 ns
   against 5 us (tb_long_hot, 8cdf8a0; 13,877 ns in the hot purge run).
   Every delta goes to one port, which carries 9.12 M deltas/s, half the
   records are carried by a refresh, and records wait in the feed FIFOs
   behind the saturated ladder for up to 7.7 us at p99.9.
5. **Return to a 5 us p99.9 after a purge** is met after balanced purges
   (1.02 to 1.19 ms against 2.07 ms), but at a 60/40 split the heavier port
   misses 5 us before the fault as well (7.2 and 7.6 us) and never returns
   to it, and after the hot purge port 1 never returns (tb_long_purge_split,
   tb_long_purge_hot, 8cdf8a0, both listed misses).
6. **Engine size and margin.** Each engine side is 10,780 LUT4, 1,123 CCU2C
   and 10,491 flip-flops when synthesized alone (commit f35b808), against the
   estimate of 7,500 LUTs; the ladder copy for READ and its second gather bus
   take about 1,700 LUT4 and 2,700 flip-flops, and the one-op rank close-up of
   PURGE about 1,050 LUT4. A READ holds the loop 6 cycles alone but 11 back to
   back, and a READ right after a PURGE waits up to 9 cycles; a PURGE of a
   full ladder takes exactly its limit of 12. Alone, the engine meets 125 MHz
   on every seed by 5% on its worst; the path from a slot's flags through the
   generation increment to its group's generation RAM was not changed.
7. **Delta unit.** 5,413 LUT4 against the estimate of 4,000. Its skip
   positions are safe only while every pass of its state walker ends within
   7,680 cycles, which a simulation check guards and no proof covers. A
   PURGE_LAST pair that meets a READ refresh still queued for its instrument
   defers the instrument's refresh to after the sweep. A clk_tx reset of the
   old port during a tracked port move empties the FIFO holding the move's
   CLEAR pair, so a consumer of the old port keeps a stale book (specification
   7.5 says so). The new port's refresh waits until the old port has sent the
   CLEAR pair, about 5 us by derivation, not measured. Venue control ignores a
   port's refresh_room for 64 cycles after a PURGE_LAST pair, which relies on
   the delta unit counting the refresh within that time; no test exercises it.
8. **Sweeps of several venues.** Venue control gathers purge words in two
   buffers and takes one return word per cycle. A group of three or more
   venues holds the merge about 70 cycles per extra venue, a held CORRECT can
   go inside such a group, and three venues unpaced take 1.12 ms in the unit
   test. Two venues in one sweep took venue 0 to its last refresh 933 to
   966 us after its fault in tb_reset_rx_join (limit 1 ms). An abort in the
   middle of a group leaves the merge locked, so the first CLEAR pair of the
   following CLEAR sweep is issued without refresh_room. The CLEAR sweep runs
   in strict instrument order and waits whenever the next instrument's port
   has no room.
9. **Merge.** Internal ops (FENCE, CORRECT, refresh READ) can wait behind up
   to 16 ops in a side queue, about 1 us; the FENCE return time was not
   measured again after the change.
10. **Generation wrap.** A CORRECT is trusted only while its slot group's
    epoch matches and fewer than 16 ops of its engine have raised an epoch
    since its UPDATE (specification 4.4). The age is taken modulo 4,096 in a
    12-bit stamp, so a CORRECT that waits through 4,080 or more such ops could
    be judged young again. That is a design bound, not a proof: the worst
    wait estimated for a full return FIFO is about 5,000 ops of any kind, of
    which only frees that wrap a generation count, and no test comes near
    it. With the epoch and stamp the return entry fills the 72 bits of the
    return FIFO's two block RAMs, after the amount was cut to 29 bits, so a
    wider stamp needs another block RAM. An unsure CORRECT clears every ladder and sends
    every venue to WAIT_SNAPSHOT, even when the level is in fact unchanged
    and only another slot of its group wrapped (tb_correct_wrap makes exactly
    that case). A second unsure CORRECT restarts the CLEAR sweep. Place and
    route was not run after the change, which puts a wrap detect and a 4-bit
    increment behind the generation increment on the path into each
    generation RAM (item 6). The epoch and stamp add 16 bits to every engine
    op and SRAM request. The reference model keeps the group epochs over an
    engine reset, and no test compares them with the RTL after one.
11. **Host-domain reset corners.** A receive clock stopped for the whole of a
    clk_host reset misses it, and its crossing takes the cleared toggle as a
    transfer when the clock returns. A toggle within three destination cycles
    of the receiver seeing the host release is lost (a bridge write cannot be
    that fast). A request in flight at a host reset completes as a read of
    offset 0. clk_host cannot be reset alone through the pins, so the
    testbench forces its reset synchronizer.
12. **Feed FIFO reset gap**: a port reset clears the write pointer at once and
    resets the read side two or three clk_eng cycles later, so in hardware
    the read side can sample the jumping pointer (the clock and reset plan,
    section 2). The library FIFO no longer has this gap.
13. **Publish port.** The count cutoff at byte 24 falls in the EtherType
    bytes, so only deltas that arrive during the preamble and MAC addresses
    are sure to join a frame. MDC and MDIO come from fabric flops without I/O
    registers and have no timing constraint. PHY_RESET resets all eight PHYs,
    which drops every feed link and faults every enabled venue. A clk_tx
    reset shorter than about three clk_eng cycles could let the framer see a
    stale count; resets last at least 16 cycles.
14. **Testbench limits.** The crossing check lets a transfer through in the
    first four edges of the other side's reset, to cover its synchronizer.
    The return-stream credit counterexample loads the return FIFO to 384 of
    512 and does not reach the deadlock path, and an early end by a stale
    CLEAR fence is not visible at the pins. delta_marks is checked against a
    range, not an exact count. The feed counters after a mid-frame port reset
    are not compared. tb_reset_rx_join does not check that its case was made.
    The PHY models answer MDIO after a fixed 300 ns with made-up register
    contents. The testbench zeroes its SRAM model when an uncorrectable word
    is read, which can raise false conflation failures when a PURGE whose
    words were already read is still ahead in the engine.
15. **Zero or negative aggregates** are published as quantity 0, which a
    consumer reads as a removal, so it briefly sees fewer than ten levels.
16. **Zero sweep after an SRAM reset** takes 2.1 ms; requests wait, port
    FIFOs can overflow and raise gaps while every venue is already going to
    WAIT_SNAPSHOT.
17. **Not run**: the Icarus four-state run, the netlist smoke test, hold
    analysis (nextpnr reports setup only), the routed delays of the clock
    crossings, and the release's fourth seed. The out-of-context scripts and
    the protocol models are not part of CI, and the two Murphi models were not
    run again after revision 2 (they do not include refresh_room pacing, the
    PURGE_LAST origin or the SRAM controller's deselect cycle).
18. **Minimum size** (specification section 12) is specified and not built.
    With 168 DP16KD used, its twelve RAMs now fit.
19. **Out-of-context feed timing** models the IDDR stage with fabric flops,
    which adds a half-cycle path that exists only in that build.
20. **Coverage** counts Verilator's line points, which are blocks of
    statements rather than source lines, and the short and long data were
    merged by hand, not by `make coverage`. The netlist smoke test was not
    built.
21. **CI time** was 24 min 37 s on commit fa6c05b, above the aim of about 20
    minutes, on a machine also running three place-and-route runs and a
    coverage run; the top-level testbench (430 s), the planted faults (409 s)
    and synthesis (322 s) take most of it. It was not timed on an idle
    machine.
