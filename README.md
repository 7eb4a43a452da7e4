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

Each row names the commit or run its figure comes from. Commit 21623ec has
the RTL of the place-and-route runs below; later commits change the
testbench, the planted-fault table and documents, and commit LATER_RTL
where stated.

What is met, as the runs named here show:

| Check | Result | Run |
|---|---|---|
| CI on a clean clone | CI_RESULT | `.ci/run` with an empty HOME, commit CI_COMMIT |
| Lint of the whole design | clean (Verilator -Wall) | `make lint`, commit 21623ec |
| Pin plan | 190 ports on 190 of 259 pins, 13 bad cases rejected | `make lpf-check` |
| PLL settings | dividers, phases and attributes match the clock plan; 11 bad settings rejected | `make pll-check`, commit 21623ec |
| Reference model tests | 104 passed, 0 failed | `make model-test` |
| Unit tests | 10 of 10 units pass, each seen to fail on planted faults | `make unit` |
| Top-level testbench, short | SHORT_RESULT | `make tb`, commit SHORT_COMMIT |
| Engine op costs | UPDATE and CORRECT 6 cycles, READ 6 alone and 11 back to back, CLEAR 6, PURGE of a full ladder 12 (limits 6 and 12) | engine unit test, commit f35b808 |
| Block RAMs | 168 of 208 DP16KD (the architecture allows 172), delta unit 15 | `make synth`, commit 21623ec |
| Synthesis | 43,481 LUT4, 5,617 CCU2C, 51,932 FF, 168 DP16KD, 1 EHXPLLL | `make synth`, commit 21623ec |
| Purge within 1 ms | PURGE_RESULT | LONG_RUN |
| Unloaded latency | IDLE_RESULT | tb_long_idle, LONG_RUN |
| Planted faults in CI | 9 rows: two in the feed FIFO (unit test), one pin (LPF check), one PLL divider (PLL check on the synthesized clocks), and one each in the engine, delta unit, SRAM controller, merge and venue control caught by the top-level testbench | `make mutation` |

Every unit was also placed and routed alone, at a target a third above its
clock, with the results in the following table (seeds 1 / 2 / 3, MHz).

| Unit | Clock, target | Result | Run |
|---|---|---|---|
| ladder_engine | clk_eng, 125 | 131.61 / 139.12 / 134.92 | `flow/ooc.sh`, commit f35b808 (runs/engine_ooc.md, section 8) |
| delta_unit | clk_eng, 125 | 128.32 / 137.51 / 126.26 | `flow/ooc.sh`, commit e43d2d2 (runs/delta_ooc.md) |
| merge_adjust | clk_eng, 125 | 147.73 / 150.42 / 141.68 | `flow/ooc.sh`, commit 4220d38 (runs/merge_ooc.md) |
| venue_control | clk_eng, 125 | 144.40 / 138.75 / 134.68 | `flow/ooc.sh`, commit ac30083 |
| sram_controller | clk_sram, 166 | 172.21 / 181.49 / 192.16 | `flow/ooc.sh`, commit 363b297 |
| feed_port | rx_clk, 166 | 210.0 / 191.2 / 192.2 | `tb/unit/feed/ooc.sh`, commit 53d8d09 |
| publish_port | clk_tx, 166 | 186.32 / 185.22 / 181.52 | `tb/unit/publish/ooc.sh`, commit 4f58537 |

What is not met or not run is listed under known issues.

## Known issues

Targets are never eased; each item says what was run and what limits it.

KNOWN_ISSUES
