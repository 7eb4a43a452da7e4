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

Each row names the commit or run its figure comes from. The RTL of commit
5f6253f is the current design; later commits change documents and records
only. Rows that name fffe463 were not repeated on 5f6253f, which changed the
engine, merge and venue control only. Commit 90f8667 has the RTL of 5f6253f.

What is met, as the runs named here show:

| Check | Result | Run |
|---|---|---|
| CI on a clean clone | 8 steps pass in 793 s | `.ci/run` with an empty HOME, commit 90f8667 |
| Lint of the whole design | clean (Verilator -Wall) | `make lint`, commit 5f6253f |
| Pin plan | 190 ports on 190 of 259 pins, 13 bad cases rejected | `make lpf-check` |
| Reference model tests | 103 passed, 0 failed | `make model-test` |
| Unit smoke tests | 8 of 8 units pass, each seen to fail on planted faults | `make unit`, commit 90f8667 (in CI) |
| Top-level testbench, short | 14 of 14 scenarios pass against the model, no listed miss | `make tb`, commit 5f6253f |
| Unloaded latency, one record | 649 ns median, 662 ns max (limit 1 us) | tb_interleave, commit 5f6253f |
| Protocol models | both pass in under 3 minutes | `make model`, commit 13d32e9 |
| Synthesis | 35,262 LUT4, 4,904 CCU2C, 42,986 FF, 203 DP16KD, 1 EHXPLLL | `make synth`, commit 5f6253f |
| Full place and route | routed on seeds 1 to 3 with the RAM floorplan; 49,842 LUT cells, 42,820 FF, 203 of 208 DP16KD, 190 I/O (seed 1) | Whole Design, Place and Route (runs/pnr_full.md), commit 5f6253f |
| Routed clocks met | clk_sram 156.0 / 168.3 / 156.0, clk_tx 146.0 / 142.8 / 145.1, feed_rxc 135.9 to 178.3, usb_clkout 127.9 / 119.1 / 133.8 MHz (seeds 1 / 2 / 3) | same run |
| Planted faults in CI | 3 of 3 caught (two RTL, one pin) | `make mutation` |

Every unit was also placed and routed alone, at a target a third above its
clock, with the results in the following table (seeds 1 / 2 / 3, MHz).

| Unit | Clock, target | Result | Run |
|---|---|---|---|
| ladder_engine | clk_eng, 125 | 131.27 / 133.21 / 135.10 | `flow/ooc.sh`, commit 5f6253f |
| delta_unit | clk_eng, 125 | 144.13 / 143.06 / 137.80 | `flow/ooc.sh`, commit fffe463 |
| merge_adjust | clk_eng, 125 | 126.97 / 117.66 / 133.51 (seed 2 missed) | `flow/ooc.sh`, commit 5f6253f |
| venue_control | clk_eng, 125 | 147.34 / 149.08 / 151.79 | `flow/ooc.sh`, commit 5f6253f |
| sram_controller | clk_sram, 166 | 171.14 / 191.31 / 191.46 | `flow/ooc.sh`, commit 53d8d09 |
| feed_port | rx_clk, 166 | 210.0 / 191.2 / 192.2 | `tb/unit/feed/ooc.sh`, commit 53d8d09 |
| publish_port | clk_tx, 166 | 195.4 / 189.1 / 188.0 | `tb/unit/publish/ooc.sh`, commit 8832dcf |

What is not met or not run is listed under known issues.


## Known issues

Targets are never eased; each item says what was run and what limits it.

1. **clk_eng misses its target on the device.** The routed design of commit
   5f6253f reaches 80.99, 78.83 and 79.29 MHz on seeds 1 to 3 against
   93.75 MHz (73.27 and 71.06 on fffe463). Seeds 1 and 2 are limited by the
   merge's source choice, from its port head buffers into the marker holdoff
   registers (17 LUT levels, 12.35 ns on seed 1, 8.60 ns of it routing), and
   seed 3 by the delta unit's update stage into its state RAM write data
   (12.61 ns). Splitting the choice over two cycles is constrained by the
   merge's planted-fault test, which patches the holdoff and round-robin
   lines by their text. Alone, the merge misses 125 MHz on seed 2 (117.66).
   Every other clock meets its target on every seed.
2. **p99.9 latency at full rate is 7.7 us against 5 us.** tb_long_rate at
   12 M updates/s spread over all sides gave a median of 2.90 us and a p99.9
   of 7.68 us on commit fffe463 (7.70 us on 05f19a7). Half of the median
   wait is before the merge (1.42 us), behind the engines and the publish
   ports; the heavier port runs near its capacity (specification 10.4).
3. **A purge beside full traffic took 1.69 ms against 1 ms.** tb_long_purge
   measured 1,692 us from the fault to the last refresh on commit fffe463
   (1,685 us on 05f19a7). The one-op engine spends up to 39 cycles on a PURGE
   of a full ladder and 17 on a READ (specification 10.2).
4. **Hot-instrument burst latency is not checked.** tb_long_burst (12 M/s on
   one instrument) passes on commit fffe463, with 61,536 of 61,548 records
   applied and the fairness and model checks clean, where commit 05f19a7
   applied 31,056 and failed the fairness check 319 times. The change was
   not traced to one cause. Its p99.9 latency is 9.85 us, above the 5 us of
   the requirements, and the scenario has no latency check.
5. **When six venues update at one instant** the last delta can take 1.39 us,
   because the delta unit serves a port one delta per 8 clk_eng cycles
   (measured before the engine change, with the old simultaneous stream).
6. **Engine size and margin**: 7,648 LUT4 and 846 CCU2C per side against the
   estimate of 7,500 LUTs, and 7,345 flip-flops. Alone, the worst seed passes
   125 MHz by 5%, on a path from the shared key register through the key
   decode, which synthesis shares between slots, across the die. The slots'
   op copies rely on rst_eng lasting at least two cycles, so that the sweep
   writes a zero price. The reset synchronizer holds it for at least three
   cycles and a domain reset for 16.
7. **Generation wrap**: a CORRECT held long enough for its slot to be reused
   16 times lands on another level. Not modelled and not tested.
8. **Purge load with several venues**: the one-refresh-per-instrument bound
   holds for one venue per sweep; each further venue's PURGE that changes the
   top ten adds a side refresh.
9. **Delta scanner**: under full load an idle instrument's refresh after a
   publish reset or a sweep can wait up to about 0.35 ms. A port-table write
   is held in one pending register, so of several quick writes only the last
   is applied at once and the others wait for a later action or scan.
10. **Zero or negative aggregates** are published as quantity 0, which a
    consumer reads as a removal, so it briefly sees fewer than ten levels.
11. **Zero sweep after an SRAM reset** takes 2.1 ms; requests wait, port
    FIFOs can overflow and raise gaps while every venue is already going to
    WAIT_SNAPSHOT.
12. **No MDIO management**: MDC is held low and MDIO released, so the PHYs
    rely on their straps, in-band status included.
13. **Directed tests missing** for two model counterexamples (return-stream
    credit deadlock, stale CLEAR fence); they are covered by the models only.
    The SRAM pipeline model does not include the deselect cycle after a write
    or the deeper read pipeline of the current controller.
14. **Not run**: the Icarus four-state run, the netlist smoke test, line
    coverage, hold analysis (nextpnr reports setup only), the routed delays of
    the clock crossings, and the release's four seeds. The out-of-context
    scripts are not part of CI.
15. **Minimum size** (specification section 12) is specified and not built.
16. **Block RAMs**: 203 of 208 are used, so the held map of the minimum size
    (12 more) does not fit as specified.
17. **SRAM feedback clock pair** is sampled by one flop and used by nothing.
18. **Merge record taken without a recheck**: if a feed FIFO's read side is
    reset between the merge's choice and its pop, the stale record is taken.
    Found by reading the RTL; not tested.
19. **Unregistered boundary inputs left**: venue control takes host_fault and
    venue_enable straight into logic (its unit test checks the state one
    cycle after they change), the delta unit compares each completion's
    16-bit merge number before its match register, and the delta unit's
    trace valid is a gate of pub_valid and pub_ready.
20. **Two gray-pointer FIFOs**: the SRAM return FIFO is a copy of the library
    FIFO with a registered write-ready. The library FIFO's write-ready is
    combinational and limits the SRAM, publish and feed units alone at 160 to
    170 MHz on clk_eng, above their 125 MHz target.
21. **Publish FIFO level** (`used`) is an upper bound that can stay high four
    clk_eng cycles after a read. No test checks it directly, and no test
    offers a delta in the first cycle after a reset.
22. **Out-of-context feed timing** models the IDDR stage with fabric flops,
    which adds a half-cycle path that exists only in that build. Its boundary
    check counts LUT4 and the first carry cell of a chain as levels and does
    not count PFUMX or L6MUX21.
