# Release 1.0

## 1 Run

The release was made from a fresh clone of main, whose `build/` began empty,
in three steps, each a committed make target:

| Step | Commit | Command | What it did |
|---|---|---|---|
| 1 | 37124c1 | `make pnr-seeds SEEDS="1 2 3 4"` | synthesis and four routing runs side by side, each judged by `scripts/pnr_check.sh` as it ended |
| 2 | 2b48d8d | `RELEASE_ROUTING=0 make release` | every other lane of the release while the seeds routed |
| 3 | RELEASECOMMIT | `make release` | the whole release: steps that had passed on the same input content were reused with their logs, the failed and changed ones ran again, and every seed was judged again |

The RTL, constraints and flow are the same in all three commits (`git diff
37124c1 RELEASECOMMIT -- rtl flow constraints` is empty), so the routing
stage of step 1 is the one that step 3 judged. Between them the testbench
and scripts changed: the crossing table was brought to the routed names, the
release script gained its step keys and CI its job sizes. Step 2 ran
beside the four routing runs on 15 cores, at a load of 14 to 28.

## 2 Results

The summary of step 3 is given in the following table. Reused steps ran in
step 2 on the same inputs.

| Step | Result | Time | Figure |
|---|---|---|---|
RESULTROWS

## 3 Seeds

Every seed was routed by nextpnr-ecp5 0.11.1 with the static placer,
router1 and the RAM floorplan, every clock constrained, and no allow-fail or
allow-unconstrained option. The results are given in the following table
(MHz; hold slack in ns; the receive clock column is the lowest of six).

| Seed | clk_eng | clk_tx | clk_sram | rx_clk | clk_host | Hold | I/O cells | Crossings | Routing | Result |
|---|---|---|---|---|---|---|---|---|---|---|
SEEDROWS

Targets are 93.75 MHz for clk_eng, 60 for clk_host and 125 for the others.
Every seed uses 58,249 LUT cells (69%), 48,200 flip-flops, 169 of 208
block RAM sites, 190 I/O, 61 IOLOGIC and 69 SIOLOGIC. From seed 1:

```
SEED1EXCERPT
```

clk_eng has 2.9 to 4.0% to spare on these seeds, less than the 7.7% of the
previous design (91c37fd, 100.94 to 103.21 MHz). The corner fixes, the
count of uncounted refresh pairs and the 14-bit stamp add about 100 LUT4
and 140 flip-flops, and the limiting paths are mostly routing, as before.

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

Seeds 3 and 4 SEEDS34NOTE The CI figure of step 2 was taken beside the
routing runs, not on an idle machine. Known issues of the README list what
each listed miss and each unmet target is, with its best figure and cause.
