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
| tb/ | unit testbenches (tb/unit), the top-level Verilator testbench (tb/top), the netlist cell models (tb/netlist) and the four-state bench (tb/fourstate) |
| formal/ | Murphi models of the venue protocol and the SRAM request pipeline |
| flow/ | synthesis, packing, floorplan, place-and-route and out-of-context timing scripts |
| scripts/ | checks, reports, CI and release steps |
| tests/ | scenario files and cut-down check inputs (cases/), the planted-fault table and the listed misses |
| runs/ | short records of the runs that decided something |

## Make targets

| Target | What it does |
|---|---|
| `make ci` | four lanes side by side: lint, pin check, the self-tests of the place-and-route, crossing, coverage and listed-miss judges, model tests and unit tests; the short top-level testbench; synthesis, PLL check and packing; planted faults |
| `make release` | every full-size result from committed files, with one summary: CI through `.ci/run`, the Murphi models, four routed seeds judged, the extra and long top-level runs, coverage, the netlist smoke test, the four-state run and its self-test, and the bitstream; a step that passed on the same input content is reused |
| `make model` | the two Murphi models (needs Debian's rumur) |
| `make pnr SEED=n` | place and route of one seed into build/pnr/seedn, then `make pnr-check` on it |
| `make pnr-check SEED=n` | judge a routed seed: clock targets, hold slack, I/O cells, routed crossing delays, placement picture |
| `make pnr-seeds SEEDS="1 2 3 4"` | several seeds side by side |
| `make tb-long` | the long top-level runs of specification 10.1 with their figures and stage waits |
| `make tb-extra` | short-mode scenarios kept out of CI for their run time (tb_extra_collisions) |
| `make coverage` | line coverage under the short, extra and long scenarios, merged and judged at 90% per unit |
| `make tb-netlist` | tb_basic and tb_purge on the synthesized netlist beside an RTL copy |
| `make tb-fourstate`, `make tb-fourstate-test` | the Icarus four-state run after reset, and its planted faults |
| `flow/ooc.sh TOP MHZ DIR SEEDS` | one unit placed and routed alone, every clock at MHZ |

`build/` holds every output and may be a link to a cache folder; nothing in it
is committed. Stages are redone when the content of their inputs changes.
CI installs its Debian packages itself and expects yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus Verilog on the path, as the machine image
provides them.

## Status

Release 1.0 is commit 6ef5e8c. Its RTL, constraints and flow are those
of commit 37124c1, from which the four seeds were routed, and every figure
below comes from the release run (Release 1.0) unless its
row names another run. Later commits change the documents, the release
script's keys and the listed-miss gates of the testbenches, and leave the
RTL, constraints and flow as they were.

What is met, as the runs named here show:

| Check | Result | Run |
|---|---|---|
| Release | passed: every step passed or was reused from a pass on the same inputs, all four seeds meet everything, the bitstream packs (955 s for the last step) | `make release` on a fresh clone, steps 1 to 3 of Release 1.0, section 1 |
| CI on a clean clone | 13 of 13 steps in 395 s (7 min) with synthesis from scratch, load 2.4 before and 5.5 at the end on 15 cores; release 1.0 had 12 steps in 952 s inside the release | `.ci/run` with an empty HOME on a fresh clone of 52301a5 |
| Lint of the whole design | clean (Verilator -Wall) | `make lint` in CI |
| Pin plan | 190 ports on 190 of 259 pins, 13 bad cases rejected | `make lpf-check` in CI |
| PLL settings | dividers, phases and attributes match the clock plan; 11 bad settings rejected | `make pll-check` in CI |
| Reference model tests | 105 passed, 0 failed | `make model-test` in CI |
| Unit tests | 12 of 12 units pass; the engine fails only on engine_purge_last_occupancy at 22 cycles and the host only on host_cdc_stop_write, the checks their rows name | `make unit` in CI |
| Listed-miss gates | 34 planted logs and tables judged as the rule expects, among them a listed run that also misses a purge and a model check, which the earlier gate let pass | `make misses-test` in CI |
| Top-level testbench, short | 33 of 33 scenarios pass against the model, no listed miss: resets of each domain alone and in mid-traffic, the four reset corners, the bridge and every register, venue lifecycle, MDIO, generation wrap, engine reset with CORRECTs in flight, PURGE_LAST pairs behind a full side queue | `make tb` in CI |
| Collision scenario | tb_extra_collisions passes | `make tb-extra` |
| Planted faults in CI | 9 of 9 caught, one of them in the constraints and one in the PLL settings; every check first passes without its fault | `make mutation` in CI |
| Murphi models | venue_protocol 16,993,564 states in 162 s, sram_pipeline 17,469,488 states in 128 s, both pass | `make model` |
| Place and route | every clock met on seeds 1 to 4, with hold, I/O cells and routed crossings: clk_eng 97.52 / 96.66 / 99.33 / 102.19 MHz (target 93.75), clk_tx 140.69 / 144.63 / 145.37 / 140.94 (125), clk_sram 168.07 / 161.68 / 156.03 / 161.42 (125), feed_rxc at least 134.81 (125), usb_clkout at least 121.36 (60); 58,249 LUT cells (69%), 48,200 FF, 169 of 208 block RAM sites, 190 I/O; no allow-fail or allow-unconstrained option | `make pnr-seeds SEEDS="1 2 3 4"` at 37124c1, judged by `make release` (Release 1.0, section 3) |
| Hold | worst slack 0.407 ns on every clock of every seed, no violation reported (nextpnr's model, zero clock skew, Clock and Reset Plan, section 1.3) | same |
| I/O cells | all 190 pads as the clock and reset plan expects on every seed: RGMII registers in IDDRX1F/ODDRX1F with their DELAYG taps, SRAM and bridge registers and the 36 DQ output enables in the I/O cells | `scripts/check_io_cells.py` in `make pnr-check` |
| Routed crossings | every crossing of the plan found and within its bound on every seed, none unlisted; the worst, 4.936 of 8.0 ns, is the host reset into a register crossing (Clock and Reset Plan, section 5) | `scripts/check_crossings.py` in `make pnr-check` |
| Synthesis | 40,561 LUT4, 5,774 CCU2C, 48,367 FF, 128 PDPW16KD, 41 DP16KD, 1 EHXPLLL | `make synth` at 37124c1 |
| Block RAMs | 169 of 208 sites (the architecture allows 172) | same |
| Bitstream | packs from seed 1 | `make bitstream` |
| Engine op costs | UPDATE, CORRECT and FENCE 6 cycles, READ 11, CLEAR 6, PURGE_EARLY of a full ladder 12 (limits 6 and 12); PURGE_LAST 22 is a listed miss | engine unit test in CI |
| Purge of one venue within 1 ms | 627 to 853 us in all six runs: gap, lost link and stopped clock under full rate, the hot model, a 60/40 split, and a second venue faulting half way through a sweep | `make tb-long` (Long Runs of the Traffic Models) |
| Port recovery after a balanced purge | 1.06 to 1.18 ms against the bound of 2.07 ms | same |
| Full-rate p99.9, 4-record feed frames | 3,270 ns (limit 5 us) | same |
| Unloaded latency | 662 ns at most over every feed and publish port (limit 1 us) | tb_long_idle, same |
| Full rate sustained | 11.90 to 12.15 M updates/s giving up to 12.83 M deltas/s, the model check clean, the hot models on one and both sides included | same |
| Long runs | 5 pass and 11 fail only on the 19 checks that their rows in tests/known_misses.tsv name, each figure within its row's band; the gate fails any other failure of a listed run, a row whose check no longer fails and a figure outside its band | `make tb-long` on 4ad45e9 (Long Runs of the Traffic Models, section 12) |
| Line coverage | 99.0% of source lines (3,918 of 3,959) and 97.9% of Verilator's line points (2,182 of 2,228) under the short, extra and long scenarios merged by the target, every unit at 91.7% or above in both | `make coverage` (Line Coverage, Top-Level Testbench) |
| Netlist smoke test | tb_basic and tb_purge pass on the synthesized netlist, with the ladder RAMs as PDPW16KD models, every output compared with an RTL copy | `make tb-netlist` (Netlist Smoke Test) |
| Four-state run | no output pin X or Z in the 50 us after reset ends; 8 of 8 planted cases caught | `make tb-fourstate`, `make tb-fourstate-test` (Four-State Run after Reset) |
| Latency bounds | the publish wire alone allows a p99.9 of 3.21 / 5.17 / 9.35 us at 4 / 8 / 16 records, one engine side 8.0 us for the hot model; each listed miss carries its bound | `python3 scripts/latency_bounds.py` at 917c5c6 (specification 10.8) |

Every unit was also placed and routed alone, at a target a third above its
clock, with the results in the following table (seeds 1 / 2 / 3, MHz). None
was run again on the release RTL.

| Unit | Clock, target | Result | Run |
|---|---|---|---|
| ladder_engine | clk_eng, 125 | 128.73 / 124.02 / 117.25, missed on two seeds (known issue 6) | `flow/ooc_engine.sh`, commit f0ca774 (Ladder Engine, Out-of-Context Timing, section 9) |
| delta_unit | clk_eng, 125 | 128.32 / 137.51 / 126.26 | `flow/ooc.sh`, commit e43d2d2 (Delta Unit, Out-of-Context Timing) |
| merge_adjust | clk_eng, 125 | 147.73 / 150.42 / 141.68 | `flow/ooc.sh`, commit 4220d38 (Merge, Out-of-Context Timing) |
| venue_control | clk_eng, 125 | 144.40 / 138.75 / 134.68 | `flow/ooc.sh`, commit ac30083 |
| sram_controller | clk_sram, 166 | 172.21 / 181.49 / 192.16 | `flow/ooc.sh`, commit 363b297 |
| feed_port | rx_clk, 166 | 210.0 / 191.2 / 192.2 | `tb/unit/feed/ooc.sh`, commit 53d8d09 (before the feed FIFO's read change) |
| publish_port | clk_tx, 166 | 186.32 / 185.22 / 181.52 | `tb/unit/publish/ooc.sh`, commit 4f58537 |

What is not met or not run is listed under known issues.

## Known issues

Targets are never eased; each item says what was run and what limits it.

1. **Timing margin and hold.** The release design meets every clock on seeds 1 to 4 (Status), clk_eng with 3.1 to 9.0% to spare (96.66 to 102.19 MHz) and clk_tx with at least 12.6%; the design before the corner fixes, the count of uncounted refresh pairs and the 14-bit stamp (91c37fd) reached 100.94 to 103.21 MHz on clk_eng. Every limiting path is mostly
   routing, so another seed or a small change can move a clock by several
   percent. Hold is judged from nextpnr's own arrivals and the routed clock
   pins (Clock and Reset Plan, section 1.3), but nextpnr models the global
   clock network as 0 ns at every clock pin, so clock skew never enters the
   hold slack, and wire delays have one value for both corners with no derate.
   Pad paths are left to the interface budgets, whose assumed figures are
   unmeasured.
2. **Routing is slow.** Router1 needs 5,727 to 7,629 s (95 to 127 minutes) of routing on the release
   netlist, and the ladder copies that once kept PURGE to 12 cycles did not
   finish routing at all (item 6), so the design has little routing margin
   left. router2 was not tried on these netlists.
3. **p99.9 latency at full rate is met only with 4-record feed frames.** With
   8 and 16 records the p99.9 is 5,883 ns and 10,141 ns against 5 us
   (tb_long_rate_8 and _16), the adjust-drop run 5,688 ns and the lost-link
   purge run 6,693 ns outside its window; all are listed misses. The queue
   model of the publish wire alone gives 5.17 and 9.35 us for 8 and 16
   records with the unloaded path (specification 10.8, `scripts/latency_bounds.py`
   on 917c5c6), so 5 us holds only with 4-record frames within a 56/44 split,
   and the design is 0.5 to 0.8 us above the wire's bound, made in the merge
   queue and feed FIFOs by the same bursts. The lost-link run is 1.9 us above
   its bound, and that excess was not traced.
4. **Hot instrument latency.** Every update on one instrument side at 12 M/s
   is sustained with the model check clean, but its p99.9 is 16,086 ns
   against 5 us, and 11,246 ns with both sides hot (tb_long_hot and
   tb_long_hot_both, listed misses). One engine side alone allows 8.0 us by
   the queue model, 9.5 us with an ideal refresh port. One side hot is held
   in the feed FIFOs behind the saturated ladder; both sides hot send every
   delta to one port, which carries 9.12 M deltas/s. A publish fill limit of
   24 instead of 40 gave 14.3 us but broke the 60/40 recovery and was taken
   back (Long Runs, section 7).
5. **Return to a 5 us p99.9 after a purge** is met after balanced purges, but
   at a 60/40 split the heavier port misses 5 us before the fault as well and
   never returns to it, and after the hot purge port 1 never returns
   (tb_long_purge_split and tb_long_purge_hot, listed misses). The wire alone
   gives the heavier port 10.6 us at 60/40.
6. **Engine op cost, size and margin.** A PURGE_LAST holds the loop 22
   cycles against its limit of 12 (listed miss engine_purge_last_occupancy,
   held at 22 by its row). Three designs were tried: the
   ladder copy in every slot with its own walk bus (f35b808, 12 cycles, but
   the whole design had 32,000 arcs left after 100 minutes of routing), the
   same with the level kept in the block RAM output register (349d4a5, 64,000
   to 85,000 arcs left after 57 minutes), and the walk over the loop's own
   gather bus after the purge's read back (879375c and later, which routes).
   Each engine side is 9,506 LUT4, 1,186 CCU2C and 8,373 flip-flops alone
   (f0ca774), against the estimate of 7,500 LUTs. Alone it meets 125 MHz on
   one seed of three (128.73 / 124.02 / 117.25 MHz, f0ca774, before the
   14-bit stamp), after three attempts; the limits are the generation RAM
   write path and the key register that synthesis shares between the four
   slot groups. The whole design meets clk_eng on the release seeds
   regardless.
7. **Two venues in one sweep miss 1 ms.** Venues faulting a few
   microseconds apart were purged in 959 to 1,034 us at full rate and 1,175
   to 1,181 us under the hot model (tb_long_purge_pair, _pair_split and
   _purge_hot_join, listed misses), and two venues faulting in the same
   cycle at light load took 946 us for the second (tb_extra_collisions). The
   SRAM bus reads for only 43 to 53% of the sweep. A group of two fills both
   of venue control's word buffers and holds them until both engines have
   carried out its PURGE ops, so the next instrument's reads wait 0.9 to
   1.3 us; specification 10.5 gives the measured pace. A third word buffer
   or a staging buffer is the fix, not made for this release. Three venues
   unpaced take 1.12 ms in the venue unit test.
8. **Delta unit.** 5,413 LUT4 against the estimate of 4,000. Its skip
   positions are safe while every pass of its state walker ends within
   7,680 cycles; the longest pass is derived at 2,334 cycles (specification
   7.4), not proved or measured, and a simulation check guards it. A
   PURGE_LAST pair that meets a READ refresh still queued for its instrument
   defers the instrument's refresh to after the sweep. A clk_tx reset of the
   old port during a tracked port move empties the FIFO holding the move's
   CLEAR pair, so a consumer of the old port keeps a stale book
   (specification 7.5). The new port's refresh waits until the old port has
   sent the CLEAR pair, about 5 us by derivation, not measured.
9. **Merge.** Internal ops (FENCE, CORRECT, refresh READ) can wait behind up
   to 16 ops in a side queue, about 1 us. A held CORRECT can go inside a
   PURGE group, and after an abort venue control's queued PURGE ops still
   reach the engines before the merge is released.
10. **Generation wrap.** A CORRECT is trusted only while its slot group's
    epoch matches and fewer than 16 ops of its engine have raised an epoch
    since its UPDATE. The 14-bit stamp allows 16,368 epoch rises, about
    three times the longest wait derived in specification 4.4 (about 5,350
    with refresh READs), which is derived from the RTL, not proved or
    simulated, and leaves host READs out. An unsure CORRECT clears every
    ladder and sends every venue to WAIT_SNAPSHOT, even when only another
    slot of its group wrapped (tb_correct_wrap makes that case), and a second
    unsure CORRECT restarts the CLEAR sweep. The epoch and stamp add 18 bits
    to every engine op and SRAM request, and the return FIFO takes three
    block RAMs.
11. **Host-domain reset.** clk_host is reset only with the board reset, so
    every clk_host-alone case is reached only by forcing its reset
    synchronizer in the testbench, while the specification (section 8) lists
    it as a device state. The host reset now sets every toggle receiver at
    once; its release in the other domains is untimed, and the pulse
    synchronizer part is argued, not tested with a stopped destination
    clock. A write sent after a host reset alone to a slave whose clock is
    stopped is dropped when the clock returns, where the interface
    (section 7) says a timed-out access takes effect then (listed miss
    host_cdc_stop_write). An access already started at a host reset still
    completes. A toggle within three destination cycles of the receiver
    seeing the release is lost, which a bridge write cannot do.
12. **Feed FIFO reset** now has the library FIFO's handshake; its 64 ns
    release after a 16-cycle DOMAIN_RESET is derived, not measured, and the
    out-of-context feed timing was not run again after it.
13. **Publish port.** The count cutoff at byte 24 falls in the EtherType
    bytes, so only deltas that arrive during the preamble and MAC addresses
    are sure to join a frame. PHY_RESET resets all eight PHYs, which drops
    every feed link and faults every enabled venue. A clk_tx reset shorter
    than about three clk_eng cycles could let the framer see a stale count;
    resets last at least 16 cycles. The MAC address register pairs of the
    feed filter and the publish header cannot be written atomically, so a
    frame between the two writes uses a mixed address.
14. **Register access corners** found by the collision audit (Interface,
    section 7): VENUE_FAULT during an engine reset is answered OK and lost;
    a write held by a stopped clock is lost when a DOMAIN_RESET is pending
    on that domain; cost writes behind a CLEAR sweep are accepted while
    VENUE_STATE reads PURGE; a transient fault between the host's read of
    VENUE_STATUS and its clearing write is lost; burst counter reads are not
    a snapshot. Several of the section's rows rest on reading the RTL, with
    no test aimed at them.
15. **Testbench limits.** The crossing check lets a transfer through in the
    first four edges of the other side's reset. The return-stream credit
    counterexample loads the return FIFO to 384 of 512 and does not reach
    the deadlock path. delta_marks is checked against a range. Feed counters
    after a mid-frame port reset are skipped when the release falls within
    12 bytes of a frame's start or 6 of its end. The PHY models answer MDIO
    after a fixed 300 ns with made-up contents. An update that passed the
    merge before an uncorrectable word but still waits in the SRAM
    controller is written after the zero sweep and lost by the SRAM model
    (only sram_mismatch could differ), and sram_corrected is not counted for
    a corrected word in a purge read cut short by the sweep. A port move
    right behind a CLEAR sweep can have its CLEAR pair counted as a refresh.
    The purge watch adds up later purges of the same venue.
    tb_reset_eng_correct does not check that CORRECTs were in flight at the
    reset, and tb_venue_sram_purge shows its case with a note, not a check.
    The checks read RTL-internal names, so a rename breaks the build of the
    testbench. The delta unit's refresh-queue room check at a sweep pair was
    never seen to fail. The top-level trace passes the 14-bit stamp into a
    32-bit argument padded by 20 zero bits.
16. **Zero or negative aggregates** are published as quantity 0, which a
    consumer reads as a removal, so it briefly sees fewer than ten levels.
17. **Zero sweep after an SRAM reset** takes 2.1 ms; requests wait, port
    FIFOs can overflow and raise gaps while every venue is already going to
    WAIT_SNAPSHOT.
18. **Netlist smoke test.** It runs two scenarios (tb_basic, tb_purge) with
    no timing, its internal probes read an RTL copy running beside the
    netlist, so a difference inside the netlist that never reaches a pin is
    not seen, pins are not compared in reset or the first 10 us after it,
    and block RAM initial contents and GSR are not modelled. The block RAM
    models were written from the memory usage guide's description and are
    checked only by their unit test. It takes about an hour, so it runs in
    `make release`, not CI.
19. **Four-state run.** Icarus cannot read the RTL, so the run simulates the
    RTL as elaborated by yosys (read_slang, hierarchy, proc), in which a case
    with an unknown selector takes its default and an if spreads an X
    differently from the source. Inputs are quiet, so data qualifiers are
    never asserted, there is no SRAM read data, only 50 us after reset are
    seen, and DOMAIN_RESET, loss of lock and stopped clocks are not
    exercised. Pin values are not compared with the interface's reset
    column.
20. **Crossing check.** PLL lock has no timed path, the distributed-RAM
    memory path is an upper bound, register field figures are the largest
    arrival within the worst path of their pair of clocks, and skew, hold
    and corners are not included. Matching relies on synthesis names, and
    the self-test covers four rows.
21. **Coverage** counts source lines and Verilator line points (branch arms
    included) in Verilator on the behavioural models only; toggle and
    expression coverage are not measured and the unit tests are not
    instrumented. No top-level scenario sends a filtered or malformed feed
    frame, so 17 branch points of the parser and feed registers are left,
    which the source-line figure hides. Verilator counts case items that
    return from a function, and initial blocks that begin with a delay, as
    missed.
22. **Minimum size** (specification section 12) is specified and not built.
    With 169 block RAMs used, its twelve RAMs fit.
23. **Out-of-context feed timing** models the IDDR stage with fabric flops,
    which adds a half-cycle path that exists only in that build.
24. **Murphi models** do not include refresh_room pacing, the count of
    uncounted refresh pairs, the PURGE_LAST origin or the SRAM controller's
    deselect cycle, and a model that runs past five minutes fails, which a
    loaded machine can cause (venue_protocol took 209 s on a lightly loaded
    one).
25. **Listed-miss bands.** A listed figure may grow up to 5% above the figure
    in its row before the gate fails, so a smaller change of a listed
    latency or purge time shows only in the printed figure. The delta unit's
    gate judges failed check names and counts, because its result line
    gives no figure, and a top-level run with more than eight failures of
    one kind fails as unjudged even where its row would take them.
