# Release 1.0

## 1 Run

The release was made from a fresh clone of main, whose `build/` began empty,
in three steps, each a committed make target:

| Step | Commit | Command | What it did |
|---|---|---|---|
| 1 | 37124c1 | `make pnr-seeds SEEDS="1 2 3 4"` | synthesis and four routing runs side by side, each judged by `scripts/pnr_check.sh` as it ended |
| 2 | 2b48d8d, then 65ab9ae | `RELEASE_ROUTING=0 make release` | every other lane of the release while the seeds routed; the second run repeated the models, which had failed, and CI, whose job sizes had changed |
| 3 | 6ef5e8c | `make release` | the whole release: steps that had passed on the same input content were reused with their logs, the failed and changed ones ran again, and every seed was judged again |

The RTL, constraints and flow are the same in all three commits (`git diff
37124c1 6ef5e8c -- rtl flow constraints` is empty), so the routing
stage of step 1 is the one that step 3 judged. Between them the testbench
and scripts changed: the crossing table was brought to the routed names, the
release script gained its step keys and CI its job sizes. Step 2 ran
beside the four routing runs on 15 cores, at a load of 14 to 28.

## 2 Results

The summary of step 3 is given in the following table. Reused steps ran in
step 2 on the same inputs.

| Step | Result | Time | Figure |
|---|---|---|---|
| CI, `.ci/run` with an empty HOME | passed, 12 of 12 | 954 s | 33 short scenarios, 9 of 9 planted faults |
| Murphi models | reused | 317 s in step 2 | both pass, 162 s and 128 s |
| tb-extra | reused | 192 s in step 2 | 1 of 1 |
| tb-long | reused | 1,917 s in step 2 | 5 pass, 11 listed misses, no other failure |
| coverage | reused | 3,363 s in step 2 | 99.0% of source lines, 97.9% of line points, every unit at 91.7% or more |
| tb-netlist | reused | 3,697 s in step 2 | tb_basic and tb_purge pass on the netlist |
| tb-fourstate | reused | 153 s in step 2 | no pin X or Z after reset |
| tb-fourstate-test | reused | 131 s in step 2 | 8 of 8 planted cases caught |
| pnr-seed1 to pnr-seed4 | passed | 263 to 279 s each | routing reused, every check passed on every seed |
| bitstream | passed | 306 s | seed 1 packs |
| release | passed | 955 s | commit 6ef5e8c |

## 3 Seeds

Every seed was routed by nextpnr-ecp5 0.11.1 with the static placer,
router1 and the RAM floorplan, every clock constrained, and no allow-fail or
allow-unconstrained option. The results are given in the following table
(MHz; hold slack in ns; the receive clock column is the lowest of six).

| Seed | clk_eng | clk_tx | clk_sram | rx_clk | clk_host | Hold | I/O cells | Crossings | Routing | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 97.52 | 140.69 | 168.07 | 140.51 | 123.52 | 0.407 | pass | pass | 5,727 s | met |
| 2 | 96.66 | 144.63 | 161.68 | 134.81 | 122.23 | 0.407 | pass | pass | 6,694 s | met |
| 3 | 99.33 | 145.37 | 156.03 | 148.59 | 121.36 | 0.407 | pass | pass | 7,284 s | met |
| 4 | 102.19 | 140.94 | 161.42 | 142.67 | 129.87 | 0.407 | pass | pass | 7,629 s | met |

Targets are 93.75 MHz for clk_eng, 60 for clk_host and 125 for the others.
Every seed uses 58,249 LUT cells (69%), 48,200 flip-flops, 169 of 208
block RAM sites, 190 I/O, 61 IOLOGIC and 69 SIOLOGIC. The placement of
seed 1 is runs/placement_seed1.png. From its report:

```
  clock          nextpnr net                           target  constr achieved  setup     hold    ends
  clk_tx         $glbnet$clk_tx                        125.00  125.00   140.69  met      0.407    4523
  clk_eng        $glbnet$clk_eng                        93.75   93.76    97.52  met      0.407   76357
  clk_sram       $glbnet$clk_sram                      125.00  125.00   168.07  met      0.407    3638
  clk_host       $glbnet$usb_clkout$TRELLIS_IO_IN       60.00   60.00   123.52  met      0.407    3638
  hold/min violations    0 announced, 0 reported
  posedge $glbnet$clk_eng -> posedge $glbnet$clk_eng:  10.25 ns ( 1.99 logic), 19 steps
    from engine[1].ladder.bank[3].slot_group.write_TRELLIS_FF_Q_3
    to   engine[1].ladder.bank[2].slot_group.generation_ram.inferred.memory.0.0
check_io_cells: every pad as the clock and reset plan expects
check_crossings: 1446 paths, 0 failures
```

clk_eng has 3.1 to 9.0% to spare on these seeds, against 7.7 to 10.1% on
the previous design (91c37fd, 100.94 to 103.21 MHz). The corner fixes, the
count of uncounted refresh pairs and the 14-bit stamp add about 100 LUT4
and 140 flip-flops, and the limiting paths are mostly routing, as before.
Routing took 95 to 127 minutes a seed, with the four seeds beside the other
release lanes.

## 4 Checks seen to fail

Each judge of the release was seen to fail on a bad input: the place-and-route
report on a log with a hold violation, a missed clock and a truncated log
(`make pnr-check-test`); the I/O cell check on the fabric bridge strobes of
91c37fd and on doctored designs; the crossing check on nine cut-down designs
(`make crossings-test`) and, on the release seeds, on the host reset's set
path before the table named it; the coverage judge on ten bad inputs
(`make coverage-test`); the four-state run on its eight planted cases; the
netlist smoke test on an inverted LUT initial value; and the top-level
refresh room watch, with its limit lowered to two refreshes, on
tb_purge_last_room (seven failed checks, commit 2fb45f9 with the watch
changed in a scratch copy).

## 5 Not run or not met

The Murphi models failed their 300 s limit once in step 2, beside four
routing runs and CI, and passed when run again ahead of CI. CI in step 3 ran
again only because its empty HOME had a temporary name in its key (fixed
after the release). CI on a second fresh clone of 6ef5e8c passed in 996 s
with synthesis from scratch, beside the release's CI, and on a fresh clone
of 40ab9e9, which changes only documents and the release script, in 599 s
on an otherwise idle machine. Known issues of the README list what
each listed miss and each unmet target is, with its best figure and cause.
