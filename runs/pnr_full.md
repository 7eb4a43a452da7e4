# Whole Design, Place and Route

## 1 Runs

The whole design of commit fffe463 was synthesized by `flow/synth.sh` and
placed and routed on the LFE5U-85F-8BG554 with `constraints/cda.lpf`, every
clock constrained and no allow-fail or allow-unconstrained option. The
nextpnr-ecp5 0.11 options were those of `flow/pnr.sh` at that commit: the
block RAM floorplan of `flow/floorplan.py` before placement, the static
placer and router1. Seeds 1 and 2 were run side by side. Both routed, seed 1
in 1,802 s and seed 2 in 1,797 s of routing, about 42 minutes each from the
start. The placement picture is `placement_seed1.png` (engine 0 red, engine 1
blue, feed ports green, merge orange, venue control purple, SRAM controller
cyan, delta unit yellow, publish ports brown, bridge and registers grey).

nextpnr ends each run with "ERROR: Max frequency for clock '$glbnet$clk_eng':
73.27 MHz (FAIL at 93.76 MHz)" and exit status 1, because clk_eng misses its
target. The routed netlist and the report were written before that.

## 2 Utilization

The routed design uses the resources in the following table (seed 1).

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT cells) | 49,724 | 83,640 | 59% |
| TRELLIS_FF | 39,496 | 83,640 | 47% |
| DP16KD | 203 | 208 | 98% |
| TRELLIS_IO | 190 | 365 | 52% |
| IOLOGIC / SIOLOGIC | 59 / 69 | 224 / 141 | |
| EHXPLLL | 1 | 4 | |
| DCCA (global clocks) | 11 | 56 | |

## 3 Clocks

The routed maximum frequencies are given in the following table.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| clk_eng | 93.75 | 73.27 | 71.06 | missed on both |
| clk_sram | 125 | 151.91 | 166.00 | met |
| clk_tx | 125 | 158.33 | 147.89 | met |
| feed_rxc[0] | 125 | 165.32 | 161.24 | met |
| feed_rxc[1] | 125 | 171.50 | 163.08 | met |
| feed_rxc[2] | 125 | 127.98 | 158.73 | met |
| feed_rxc[3] | 125 | 176.71 | 173.43 | met |
| feed_rxc[4] | 125 | 163.80 | 164.50 | met |
| feed_rxc[5] | 125 | 163.64 | 163.37 | met |
| usb_clkout | 60 | 112.36 | 104.25 | met |

The clk_tx90 and the forwarded SRAM clock have no internal paths. nextpnr
reports setup only, so hold was not analysed, and the cross-clock delays
that it prints were not checked against the bounds of the clock and reset
plan.

## 4 Worst paths

On both seeds the worst clk_eng path runs from a feed port's FIFO output
register through the merge's source choice into the marker holdoff
registers, 17 LUT levels with about half a nanosecond of routing per level:

    Info:   clk-to-q  0.40  0.40 Source feed[4].port.fifo.rec_TRELLIS_FF_Q_90.Q
    Info:    routing  0.88  1.28 Net rec[265] (74,41) -> (73,39)
    ...
    Info:    routing  0.43 13.36 Net merge.holdoff[1]_TRELLIS_FF_Q_LSR (69,39) -> (69,41)
    Info:      setup  0.29 13.65 Source merge.holdoff[1]_TRELLIS_FF_Q.LSR
    Info: 3.77 ns logic, 9.88 ns routing

Seed 2 gives the same path from feed[1] (14.07 ns). The slack histogram of
seed 1 puts fewer than 800 endpoints in the three bins wholly below zero. The merge
takes records from the six ports straight into its choice, because
registering them made each port wait three cycles between records. The
other clocks' worst paths are between 5.7 and 7.8 ns, for example the
transmit frame state of publish port 0 (6.32 ns, 0.94 ns logic).

## 5 Before and after

The earlier whole-design runs are compared in the following table.

| Run | Design | Placement | Routing |
|---|---|---|---|
| commit 05f19a7, seeds 1 to 3 | one-op engine, units as first written, no floorplan | placed, estimate clk_eng 46 MHz, clk_sram 58 MHz | router1 94,000 to 117,000 arcs left after 30 minutes, router2 29,187 wires overused after 7 iterations, neither finished |
| same netlist, engine regions | as above, each engine and slot group held to a region | static legalisation did not finish in 30 minutes | not reached |
| same netlist, RAM floorplan | as above, RAMs placed | wire length 398,000 against 517,000 | router2 fell to 5,339 overused wires at iteration 26 and rose again |
| commit fffe463, no floorplan | units pipelined, engine reworked | estimate clk_eng 68 MHz | router1 119,000 arcs left after 23 minutes, stopped |
| commit fffe463, RAM floorplan | as above | estimate clk_eng 61 and 65 MHz | router1 finished on seeds 1 and 2 (this record), router2 stalled near 6,000 overused wires and was stopped |

The floorplan cut the placed wire length by about a fifth, and the units'
own pipelining (each timed alone, as Ladder Engine, Out-of-Context Timing,
section 7, and the commits 53d8d09 and fffe463 record) removed the deep paths that made the
other clocks fail.

## 6 Next steps

clk_eng needs the merge's inputs taken into merge-local registers without
costing a port its consecutive pops. No other clock needs a change. The four
release seeds, hold analysis and the routed delays of the clock crossings
were not run.
