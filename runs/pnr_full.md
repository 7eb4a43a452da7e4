# Whole Design, Place and Route

## 1 Runs

The whole design was synthesized by `flow/synth.sh` and placed and routed
on the LFE5U-85F-8BG554 with `constraints/cda.lpf`, every clock constrained and no
allow-fail or allow-unconstrained option. The
nextpnr-ecp5 0.11 options were those of `flow/pnr.sh` at those commits: the
block RAM floorplan of `flow/floorplan.py` before placement, the static
placer and router1, with the seeds run side by side. Commit fffe463 was run on
seeds 1 and 2, and commit 5f6253f, which adds the engine slots' op copies and
the merge's head buffers, on seeds 1 to 3. Every run routed, in 1,229 to
1,802 s of routing, about 35 to 45 minutes from the start. The placement
picture `placement_seed1.png` showed commit 5f6253f seed 1 until section 7
replaced it with 21623ec and section 8 with the current design (engine 0 red,
engine 1 blue, feed ports green, merge orange, venue control purple, SRAM
controller cyan, delta unit yellow, publish ports brown, bridge and registers
grey).

nextpnr ends each run with a line such as "ERROR: Max frequency for clock
'$glbnet$clk_eng': 80.99 MHz (FAIL at 93.76 MHz)" and exit status 1, because
clk_eng misses its target. The routed netlist and the report were written
before that.

## 2 Utilization

The routed design uses the resources in the following table (seed 1; commit
fffe463 used 49,724 LUT cells and 39,496 flip-flops).

| Resource | Used, 5f6253f | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT cells) | 49,842 | 83,640 | 60% |
| TRELLIS_FF | 42,820 | 83,640 | 51% |
| DP16KD | 203 | 208 | 98% |
| TRELLIS_IO | 190 | 365 | 52% |
| IOLOGIC / SIOLOGIC | 59 / 69 | 224 / 141 | |
| EHXPLLL | 1 | 4 | |
| DCCA (global clocks) | 11 | 56 | |

## 3 Clocks

The routed maximum frequencies are given in the following table (MHz).

| Clock | Target | fffe463 seed 1 / 2 | 5f6253f seed 1 / 2 / 3 | Result |
|---|---|---|---|---|
| clk_eng | 93.75 | 73.27 / 71.06 | 80.99 / 78.83 / 79.29 | missed on every seed |
| clk_sram | 125 | 151.91 / 166.00 | 156.01 / 168.32 / 156.01 | met |
| clk_tx | 125 | 158.33 / 147.89 | 146.03 / 142.84 / 145.05 | met |
| feed_rxc[0] | 125 | 165.32 / 161.24 | 155.38 / 152.58 / 153.68 | met |
| feed_rxc[1] | 125 | 171.50 / 163.08 | 147.56 / 155.71 / 143.78 | met |
| feed_rxc[2] | 125 | 127.98 / 158.73 | 164.18 / 159.62 / 178.25 | met |
| feed_rxc[3] | 125 | 176.71 / 173.43 | 160.85 / 157.16 / 135.92 | met |
| feed_rxc[4] | 125 | 163.80 / 164.50 | 163.85 / 155.74 / 161.08 | met |
| feed_rxc[5] | 125 | 163.64 / 163.37 | 176.62 / 170.79 / 162.60 | met |
| usb_clkout | 60 | 112.36 / 104.25 | 127.91 / 119.09 / 133.78 | met |

The clk_tx90 and the forwarded SRAM clock have no internal paths. nextpnr
reports setup only, so hold was not analysed, and the cross-clock delays
that it prints were not checked against the bounds of the clock and reset
plan.

## 4 Worst paths

On fffe463 both seeds were limited by the same clk_eng path, from a feed
port's FIFO output register through the merge's source choice into the
marker holdoff registers, 17 LUT levels with about half a nanosecond of
routing per level:

    Info:   clk-to-q  0.40  0.40 Source feed[4].port.fifo.rec_TRELLIS_FF_Q_90.Q
    Info:    routing  0.88  1.28 Net rec[265] (74,41) -> (73,39)
    ...
    Info:    routing  0.43 13.36 Net merge.holdoff[1]_TRELLIS_FF_Q_LSR (69,39) -> (69,41)
    Info:      setup  0.29 13.65 Source merge.holdoff[1]_TRELLIS_FF_Q.LSR
    Info: 3.77 ns logic, 9.88 ns routing

Commit 5f6253f takes each port's record into a merge-local head buffer first,
which removed the route from the port (13.65 to 12.35 ns on seed 1). The
choice itself is still 17 levels deep and limits seeds 1 and 2:

    Info:   clk-to-q  0.40  0.40 Source merge.buffer_level_TRELLIS_FF_Q.Q
    Info:    routing  0.73  1.12 Net merge.buffer_level[2] (74,42) -> (72,41)
    ...
    Info: 3.74 ns logic, 8.60 ns routing        12.35 ns, 80.99 MHz

Seed 3 is limited by the delta unit's update stage into its state RAM write
data (deltas.update_state to deltas.state_write_data, 12.61 ns, 3.30 ns
logic). The slack histogram of seed 1 puts at most about 1,200 endpoints in
the bins wholly below zero. On seed 1 the other clocks' worst paths are 5.7
to 6.9 ns.

## 5 Before and after

The earlier whole-design runs are compared in the following table.

| Run | Design | Placement | Routing |
|---|---|---|---|
| commit 05f19a7, seeds 1 to 3 | one-op engine, units as first written, no floorplan | placed, estimate clk_eng 46 MHz, clk_sram 58 MHz | router1 94,000 to 117,000 arcs left after 30 minutes, router2 29,187 wires overused after 7 iterations, neither finished |
| same netlist, engine regions | as above, each engine and slot group held to a region | static legalisation did not finish in 30 minutes | not reached |
| same netlist, RAM floorplan | as above, RAMs placed | wire length 398,000 against 517,000 | router2 fell to 5,339 overused wires at iteration 26 and rose again |
| commit fffe463, no floorplan | units pipelined, engine reworked | estimate clk_eng 68 MHz | router1 119,000 arcs left after 23 minutes, stopped |
| commit fffe463, RAM floorplan | as above | estimate clk_eng 61 and 65 MHz | router1 finished on seeds 1 and 2, router2 stalled near 6,000 overused wires and was stopped |
| commit 5f6253f, RAM floorplan | slot op copies, merge head buffers | estimate clk_eng 63 to 71 MHz | router1 finished on seeds 1 to 3 |

The floorplan cut the placed wire length by about a fifth, and the units'
own pipelining (each timed alone, as Ladder Engine, Out-of-Context Timing,
section 7, and the commits 53d8d09 and fffe463 record) removed the deep paths that made the
other clocks fail.

## 6 Next steps

clk_eng needs the merge's source choice split over two cycles, which the
merge's planted-fault test constrains because it patches the holdoff and
round-robin lines by their text, and the delta unit's update stage shortened.
No other clock needs a change. The four release seeds, hold analysis and the
routed delays of the clock crossings were not run.

## 7 Revision 2

The runs of this section used `flow/pnr.sh` (floorplan, static placer,
router1) or the same nextpnr command from a scratch script, on netlists of
`make synth`. The design changed between them as follows: commit 9502150
added the engine-domain register decode stage; fc27cab the rebuilt delta unit
(15 RAMs) and paced venue control; 8983161 the merge's side queues and the
engine's one-pass READ and one-op PURGE; 21623ec the delta unit's fixes, the
feed FIFO's back-to-back reads, the three-cycle port-table access, the
publish ports' register stages and the host-reset crossing fix.

| Commit | Seed | clk_eng (MHz) | clk_tx | clk_sram | feed_rxc, lowest | Routing |
|---|---|---|---|---|---|---|
| 9502150 | 1 | 77.78 | 149.41 | 170.97 | 147.19 | 1,508 s |
| 9502150, `--tmg-ripup` | 1 | | | | | 6,719 arcs left after 2,940 s, stopped |
| fc27cab | 1 | 75.64 | 128.57 | 153.30 | 114.63 | 1,405 s |
| fc27cab | 2 | 76.80 | 124.08 | 153.07 | 131.65 | 1,258 s |
| 8983161 | 1 to 3 | | | | | 64,000 to 71,000 arcs left after 2,600 s, stopped for 21623ec |
| 21623ec, router2 | 1 | | | | | overused wires rose from 40,370 to 51,217 by iteration 17, stopped |
| 21623ec | 1 to 3 | estimate 44.94 / 50.42 / 57.21 | | | | 32,000 to 33,000 arcs left after 100 minutes, stopped |

On 9502150 the worst clk_eng path was still the merge's choice, from its side
room into the class turn (12.86 ns). On fc27cab both seeds were limited by
the engine-domain register block, from the registered address through the
512-to-1 port table select, whose flops sit beside the delta unit and venue
control across the die (seed 1: 13.22 ns, 11.18 ns of it routing). The port
table is now written and read over three cycles. Seed 2 of fc27cab also
missed clk_tx by 1%: publish port 0's register file and header logic were
placed beside the clk_tx register crossing at the middle of the die, 90
columns from its framer, so the framer's state loop crossed the die twice.
The publish ports' register bus now passes two register stages each way.
Seed 1 of fc27cab missed one feed port's 125 MHz (114.63 MHz).

The engine of 8983161 adds about 4,000 LUT cells and 3,150 flip-flops a side
(60,262 LUT cells and 50,970 flip-flops in all, 72% and 61%), and the placed
wire length rose from about 420,000 to 552,000. Routing then took more than
twice as long.

The current design, commit 21623ec, was run with `make pnr-seeds SEEDS="1 2
3"` (flow/pnr.sh, router1). It placed on every seed in about 13 minutes, at
60,643 LUT cells (72%), 51,768 flip-flops (61%), 168 of 208 DP16KD and 190
I/O, with a placed wire length of 554,000 to 557,000. Router1 then worked
down from about 285,000 arcs, fast at first and at about 200 arcs a minute
below 45,000, and had 32,000 to 33,000 arcs left on the three seeds after
100 minutes of routing, when the runs were stopped. No clock of this design therefore has a routed figure, and
nextpnr wrote no report. The placement picture `placement_seed1.png` was then
of this design's seed 1 placement, from a run with `--no-route` that gives
the same placement.

The next step is to cut the engine's routing demand before any further
timing work: its ladder copy could be kept as ten rank registers written by
the slots (rather than a second gather bus across each group), or the READ
walk could be served from the loop's own read registers in a spare cycle.

## 8 Routing demand of the top-ten walk

The runs of this section used the nextpnr command of `flow/pnr.sh` (RAM
floorplan, static placer, router1, every clock constrained), either through
`make pnr-seeds` or from a scratch script on a netlist changed for the
experiment. The first four rows are diagnostic runs on commit 21623ec.

| Run | Netlist | Placed wire length | Routing | Result |
|---|---|---|---|---|
| router2 with its congestion report, seed 1 | 21623ec | 554,000 | stopped | overuse gathers at the engine RAM rows 22 and 82, on the slot read words, levels, op copies, ladder copies, walk bus and gather bus |
| two slot groups per RAM row, seed 1 | 21623ec, scratch floorplan | 634,000 | about ten times slower per iteration, stopped | |
| heap placer, seed 1 | 21623ec | above the static placer's | stopped | |
| walk bus tied to zero, seed 1 | 21623ec, scratch netlist, 40,165 LUT4, 46,550 FF | | routed in 2,930 s | clk_eng 90.37 MHz, every other clock met |
| level in the RAM output register, seeds 1 to 3 | 349d4a5, 43,758 LUT4, 48,297 FF | 546,693 / 553,854 / 551,985 | 64,000 to 85,000 arcs left after about 3,400 s, stopped | |
| walk over the loop's gather bus, seeds 1 to 3 | 879375c, 40,571 LUT4, 42,943 FF | 485,331 / 481,164 / 486,899 | routed in 5,756 / 7,353 / 6,223 s | see below |

The run with the walk bus tied to zero showed that the ladder copies and
their walk bus made the difference between a design that routes and one
that does not. Its clk_eng limit was the engine-domain port table's 32-deep
read select, which commit 349d4a5 made a flat AND-OR. Keeping the level in
the block RAM output register (commit ce61179, in 349d4a5) removed 72
flip-flops a slot but left the copies, and routing went no faster than on
21623ec.

Commit 879375c removed the copies and the walk bus. A READ and a PURGE_LAST
now walk their ten ranks on the loop's own gather bus (specification,
section 10.2), at the cost of 11 and 22 cycles of loop time. It placed at
58,109 LUT cells (69%), 42,779 flip-flops (51%), 168 of 208 DP16KD sites
and 190 I/O, and routed on every seed. The routed clocks are given in the
following table (MHz).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_eng | 93.75 | 94.89 | 94.80 | 94.02 |
| clk_tx | 125 | 128.83 | 105.89 | 118.13 |
| clk_sram | 125 | 166.09 | 143.23 | 153.75 |
| feed_rxc, lowest of six | 125 | 139.18 | 132.35 | 130.70 |
| usb_clkout | 60 | 119.77 | 122.74 | 123.43 |

Seed 1 meets every clock. Seeds 2 and 3 meet clk_eng and miss clk_tx on the
same loop in publish port 0, from the framer state through the idle decode
and back to the state's enable. The idle decode also enables the 192 address
copies, which sit beside the port's register file near the middle of the
die, and the placer put the shared LUT there, 85 columns from the framer:

    seed 2  routing  3.82  4.98 Net publish[0].port.core.delta_byte_..._S0[0] (4,71) -> (89,68)
            routing  3.44  8.60 Net publish[0].port.core.delta_byte_..._Z[0] (89,68) -> (4,68)
            1.06 ns logic, 8.38 ns routing      105.89 MHz

The clk_eng limit of seeds 1 and 3 is venue control's port table lookup,
from the cursor of the port whose turn it is through the 32-way word select
of its 512-bit table copy (10.54 and 10.64 ns, 8.9 ns of it routing), and
that of seed 2 the engine-domain reset into the merge's offer (10.55 ns).
Commit b7202a5 registers the lookup index before the word select, and
commit 91c37fd loads the address copies on a registered idle flag.

Beside these, commit db03383 (the purge decode registered a cycle ahead and
the level register back in the fabric, Ladder Engine, Out-of-Context Timing,
section 9) was routed on seeds 1 to 3. Seed 1 met every clock (clk_eng
96.22, clk_tx 145.43 MHz). Seed 2 missed clk_eng by 0.02 MHz (93.73) on the
same table lookup and clk_tx (108.08) on the same idle decode, and seed 3
met clk_eng (98.06) and missed clk_tx (107.03).

The current design, commit 91c37fd, was run with `make pnr-seeds SEEDS="1 2
3 4"`. It placed at 58,087 LUT cells (69%), 48,060 flip-flops (57%), 168 of
208 DP16KD sites and 190 I/O, with a placed wire length of 495,000 to
497,000, and routed in 6,649, 6,328, 7,696 and 7,061 s on seeds 1 to 4. The routed
clocks are given in the following table (MHz).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eng | 93.75 | 103.21 | 102.29 | 100.94 | 102.68 |
| clk_tx | 125 | 127.40 | 147.45 | 148.17 | 151.29 |
| clk_sram | 125 | 169.41 | 168.41 | 165.26 | 153.33 |
| feed_rxc, lowest of six | 125 | 136.13 | 147.02 | 142.59 | 141.96 |
| usb_clkout | 60 | 115.41 | 117.94 | 119.59 | 119.77 |

Every seed meets every clock, with no allow-fail or allow-unconstrained
option, and nextpnr ends normally. The clk_eng limit of seed 1
is the delta unit's port service into its lookup RAM (9.69 ns, 25 steps) and
that of seed 2 a slot group's write register through the generation
increment into another group's generation RAM (9.78 ns, 7.61 ns of it
routing). The clk_tx limit of seed 1, 1.9% above its target, is publish
port 1's read slot flag, placed 44 rows from its framer:

    seed 1  routing  3.06  3.46 Net publish[1].port.core.read_slot_LUT4_A_C[2] (103,25) -> (123,69)
            7.85 ns, 11 steps, 1.06 ns logic      127.40 MHz

The placement picture `placement_seed1.png` is now of this design's seed 1.
Hold was not analysed, and the cross-clock delays that nextpnr prints were
not checked against the bounds of the clock and reset plan.
