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
and flow of commit 91c37fd are the current design; later commits change the
documents only. Commits 879375c, bdd3e0a, f0ca774 and db03383 are its steps
from 21623ec, and merge commit 43906be has the same RTL.

What is met, as the runs named here show:

| Check | Result | Run |
|---|---|---|
| CI on a clean clone | 9 of 9 steps pass in 31 min 32 s on commit 351b15a, with one place-and-route run beside it, and in 28 min 39 s on 43906be, with four | `.ci/run` with an empty HOME, commits 351b15a and 43906be |
| Lint of the whole design | clean (Verilator -Wall) | `make lint`, commit 91c37fd |
| Pin plan | 190 ports on 190 of 259 pins, 13 bad cases rejected | `make lpf-check` |
| PLL settings | dividers, phases and attributes match the clock plan; 11 bad settings rejected | `make pll-check`, commit 91c37fd |
| Reference model tests | 105 passed, 0 failed | `make model-test` |
| Unit tests | 10 of 10 units pass, each seen to fail on planted faults | `make unit` |
| Top-level testbench, short | 25 of 25 scenarios pass against the model, no listed miss (resets of each domain alone, bridge and every register, venue lifecycle, MDIO and the generation wrap among them) | `make tb`, commit 91c37fd |
| Line coverage | 99.0% of Verilator's line points under the short and long scenarios together, every unit above 90% (Line Coverage, Top-Level Testbench), not run again on the current RTL | `tb/top/coverage.sh short` and `long`, commits 693d7a1 and 0dadc2d |
| Place and route | every clock met on seeds 1 to 4: clk_eng 103.21 / 102.29 / 100.94 / 102.68 MHz (target 93.75), clk_tx 127.40 / 147.45 / 148.17 / 151.29, clk_sram 169.41 / 168.41 / 165.26 / 153.33, feed_rxc at least 136.13 (targets 125), usb_clkout at least 115.41 (60); 58,087 LUT cells (69%), 48,060 FF, 168 of 208 block RAM sites, 190 I/O; no allow-fail or allow-unconstrained option | `make pnr-seeds SEEDS="1 2 3 4"`, commit 91c37fd (Whole Design, Place and Route, section 8) |
| Engine op costs | UPDATE, CORRECT and FENCE 6 cycles, READ 11, CLEAR 6, PURGE_EARLY of a full ladder 12 (limits 6 and 12); PURGE_LAST 22 is a listed miss | engine unit test, commit 5c14aaa |
| Block RAMs | 168 of 208 sites, 128 PDPW16KD and 40 DP16KD (the architecture allows 172), delta unit 15 | `make synth`, commit 91c37fd |
| Synthesis | 40,459 LUT4, 5,754 CCU2C, 48,224 FF, 128 PDPW16KD, 40 DP16KD, 1 EHXPLLL | `make synth`, commit 91c37fd |
| Purge within 1 ms | 627 to 853 us in all six purge runs: gap, lost link and stopped clock under full rate, the hot model, a 60/40 split, and a second venue faulting half way through a sweep (each venue timed from its own fault) | Long Runs of the Traffic Models (runs/long_runs.md), commit 91c37fd |
| Port recovery after a balanced purge | 1.06 to 1.19 ms against the bound of 2.07 ms | same run |
| Full-rate p99.9, 4-record feed frames | 3,270 ns (limit 5 us) | same run |
| Unloaded latency, one-record frames | 662 ns at most over every feed and publish port (limit 1 us) | tb_long_idle, same run |
| Full rate counted | 11.98 to 12.15 M updates/s giving 12.66 to 12.83 M deltas/s | same run |
| Planted faults in CI | 9 of 9 caught: two in the feed FIFO (unit test), one pin (LPF check), one PLL divider (PLL check on the synthesized clocks), and one each in the engine, delta unit, SRAM controller, merge and venue control (top-level testbench); every check first passes without its fault | `make mutation` |

Every unit was also placed and routed alone, at a target a third above its
clock, with the results in the following table (seeds 1 / 2 / 3, MHz).

| Unit | Clock, target | Result | Run |
|---|---|---|---|
| ladder_engine | clk_eng, 125 | 128.73 / 124.02 / 117.25, missed on two seeds (known issue 6) | `flow/ooc_engine.sh`, commit f0ca774 (runs/engine_ooc.md, section 9) |
| delta_unit | clk_eng, 125 | 128.32 / 137.51 / 126.26 | `flow/ooc.sh`, commit e43d2d2 (runs/delta_ooc.md) |
| merge_adjust | clk_eng, 125 | 147.73 / 150.42 / 141.68 | `flow/ooc.sh`, commit 4220d38 (runs/merge_ooc.md) |
| venue_control | clk_eng, 125 | 144.40 / 138.75 / 134.68 | `flow/ooc.sh`, commit ac30083 |
| sram_controller | clk_sram, 166 | 172.21 / 181.49 / 192.16 | `flow/ooc.sh`, commit 363b297 |
| feed_port | rx_clk, 166 | 210.0 / 191.2 / 192.2 | `tb/unit/feed/ooc.sh`, commit 53d8d09 (before the feed FIFO's read change) |
| publish_port | clk_tx, 166 | 186.32 / 185.22 / 181.52 | `tb/unit/publish/ooc.sh`, commit 4f58537 |

What is not met or not run is listed under known issues.

## Known issues

Targets are never eased; each item says what was run and what limits it.

1. **Timing margin and hold.** The current design meets every clock on
   seeds 1 to 4 (Status), clk_eng with at least 7.7% and clk_tx on seed 1
   with 1.9% to spare. Its two predecessors
   met every clock on seed 1 only: commit 879375c missed clk_tx on seeds 2
   and 3 (105.89 and 118.13 MHz) and db03383 missed clk_eng on seed 2 by
   0.02 MHz and clk_tx on seeds 2 and 3, on the two paths that 91c37fd
   registers (Whole Design, Place and Route, section 8). Every limiting path
   is mostly routing, so another seed or a small change can move a clock by
   several percent. nextpnr reports setup only: hold was not analysed, and
   the routed cross-clock delays were not checked against the clock and
   reset plan.
2. **Routing is slow.** Router1 needs 86 to 135 minutes of routing on
   the current design and its two predecessors (5,150 to 8,069 s on commits
   879375c, db03383 and 91c37fd), about two hours a run with placement, and routes
   the last few thousand arcs slowest. The ladder copies and walk bus that
   kept PURGE to 12 cycles did not finish routing at all (item 6), so the
   design has little routing margin left. router2 was not tried on these
   netlists.
3. **p99.9 latency at full rate is met only with 4-record feed frames.**
   On commits 8cdf8a0 and 91c37fd (tb_long_rate_4, _8, _16, each 204,000
   records on one seed, the same figures on both) the p99.9 was 3,270 ns with frames of 4 records, 5,883 ns with 8 and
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
   12 M/s is sustained with the model check clean, but its p99.9 is 16,086 ns
   against 5 us (tb_long_hot, 91c37fd; 14,668 ns in the hot purge run).
   Every delta goes to one port, which carries 9.12 M deltas/s, half the
   records are carried by a refresh, and records wait in the feed FIFOs
   behind the saturated ladder for up to 8.4 us at p99.9.
5. **Return to a 5 us p99.9 after a purge** is met after balanced purges
   (1.02 to 1.19 ms against 2.07 ms), but at a 60/40 split the heavier port
   misses 5 us before the fault as well (7.2 and 7.6 us on 8cdf8a0) and
   never returns to it, and after the hot purge port 1 never returns
   (tb_long_purge_split and tb_long_purge_hot on 91c37fd, 17,309 and
   14,668 ns, both listed misses).
6. **Engine op cost, size and margin.** A PURGE_LAST holds the loop 22
   cycles against its limit of 12 (listed miss
   engine_purge_last_occupancy). Three designs were tried: the ladder copy
   in every slot with its own walk bus (f35b808, 12 cycles, but the whole
   design had 32,000 arcs left after 100 minutes of routing), the same with
   the level kept in the block RAM output register (349d4a5, 64,000 to
   85,000 arcs left after 57 minutes), and the walk over the loop's own
   gather bus after the purge's read back (879375c and later, which routes). READ
   holds 11 cycles, CLEAR 6 and PURGE_EARLY 12, within their limit. With
   PURGE_LAST at 22 a sweep of two venues on a hot side is paced by the
   engine, 0.80 ms by the specification's estimate (10.5), which no long run
   measures. Each engine side is 9,506 LUT4, 1,186 CCU2C and 8,373
   flip-flops alone (f0ca774), against the estimate of 7,500 LUTs. Alone it
   meets 125 MHz on one seed of three (128.73 / 124.02 / 117.25 MHz), after
   three attempts (879375c, bdd3e0a and f0ca774 in Ladder Engine,
   Out-of-Context Timing, section 9); the limits are the generation RAM
   write path and the key register that synthesis shares between the four
   slot groups. The whole design meets clk_eng on the seeds of item 1
   regardless.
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
    that case). A second unsure CORRECT restarts the CLEAR sweep. The wrap
    detect and its 4-bit increment sit behind the generation increment on
    the path into each generation RAM, which limits one seed of the engine
    alone (item 6). The epoch and stamp add 16 bits to every engine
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
    The engine unit test reports PURGE_LAST as a listed miss whatever its
    cycle count, so a slower PURGE_LAST would pass unnoticed, and it would
    not flag the row once PURGE_LAST met its limit. The engine and top-level
    scripts let a listed miss pass, while the delta unit's script still fails
    its run on one. The PHY models answer MDIO after a fixed 300 ns with made-up register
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
    crossings, and a netlist simulation of the ladder RAMs, which synthesis
    builds as PDPW16KD instances while every simulation uses the behavioural
    model in engine_ram.sv. The out-of-context scripts and
    the protocol models are not part of CI, and the two Murphi models were not
    run again after revision 2 (they do not include refresh_room pacing, the
    PURGE_LAST origin or the SRAM controller's deselect cycle).
18. **Minimum size** (specification section 12) is specified and not built.
    With 168 DP16KD used, its twelve RAMs now fit.
19. **Out-of-context feed timing** models the IDDR stage with fabric flops,
    which adds a half-cycle path that exists only in that build.
20. **Coverage** counts Verilator's line points, which are blocks of
    statements rather than source lines, and the short and long data were
    merged by hand, not by `make coverage`. Coverage was not measured again
    after the engine's walk moved to the loop's gather bus, the generation
    wrap detection and the venue control and publish port changes. The
    netlist smoke test was not built.
21. **CI time** was 31 min 32 s on commit 351b15a and 28 min 39 s on
    43906be, above the aim of about 20 minutes, on a machine also running
    place-and-route runs; the planted faults (552 to 586 s), the top-level
    testbench (478 to 496 s), synthesis (351 to 398 s) and the unit tests
    (261 to 333 s) take most of it. It was not timed on an idle machine.
