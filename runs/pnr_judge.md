# Routed Seeds Judged: Clocks, Hold and I/O Cells

## 1 Run

`scripts/pnr_check.sh` of commit d4c8470 was run on the routed seeds 1 to 4
of commit 91c37fd (RTL and constraints as at 2339c71), each seed folder
holding links to that run's `pnr.log`, `report.json` and `routed.json`. No
seed was routed again. The clock pin step reloaded each routed design into
nextpnr-ecp5 0.11.1 in about 95 s and 3.2 GB. The crossing check was not in
the tree, so `pnr_check.sh` ended FAILED on that step for every seed.

## 2 Cause and fix

Until 2339c71 the report only compared each clock's achieved frequency with
nextpnr's own constraint and copied some log lines. Hold was never analysed,
because nextpnr 0.11 prints hold paths only when one violates, and nothing
checked that the I/O registers which the interface budgets assume were in
their I/O cells. The report now takes each target from the clock plan, parses
the post-route log sections line by line and computes the worst hold slack of
every clock (Clock and Reset Plan, section 1.3). The I/O cell check reads the
registers beside every pad (section 4.7).

The hold model was compared with nextpnr on a probe whose second clock is
delayed by 16 LUTs (`tests/cases/pnr_check/hold_probe.v`). nextpnr reports
the violation as follows.

```
ERROR: Hold/min time violation for path 'posedge chain[16]' -> 'posedge clk$TRELLIS_IO_IN':
Info:   clk-to-q  0.33 -5.80 Source r3_TRELLIS_FF_Q.Q
Info:       hold -0.23 -5.52 Source r4_TRELLIS_FF_Q.M
```

The clock-to-output is the fastest corner and the hold time the largest
corner of the database (0.232 ns for M), as the report assumes.

## 3 Result

The judges gave the following lines on seed 1.

```
  clk_tx         $glbnet$clk_tx                        125.00  125.00   127.40  met      0.407    4527
  clk_eng        $glbnet$clk_eng                        93.75   93.76   103.21  met      0.407   76095
  clk_tx90       $glbnet$clk_tx90                      125.00       -        -  no interior paths
  slack histogram        20 bins from 151 ps
pnr_report: passed
    usb_oe_n (F4): OREG not in the I/O cell; output from fabric net usb_oe_n$TRELLIS_IO_OUT
      usb_oe_n.I from usb_oe_n_TRELLIS_FF_Q.Q (posedge $glbnet$usb_clkout$TRELLIS_IO_IN): 1.448 to 1.514 ns
check_io_cells: FAILED, 3 failures
```

What each judge found before and after the change is given in the following
table, for all four seeds.

| Check | Before (2339c71) | After (d4c8470) |
|---|---|---|
| Clocks | achieved against nextpnr's constraint | every clock of the plan met, lowest margins clk_tx 127.40 MHz (seed 1) and clk_eng 100.94 MHz (seed 3) |
| Log | grep of some lines | every post-route line parsed, no hold violation, histograms from 151 to 927 ps |
| Hold | not analysed | worst slack 0.407 ns on every clock (0.408 ns clk_host, seed 3) |
| I/O cells | not checked | 187 of 190 pads as planned, the three bridge strobes in the fabric |

## 4 Not run or not checked

The crossings, the clock network skew (modelled as 0 ns), wire delays at a
fast corner and the DELAYG values in the bitstream configuration were not
checked. The strobe disagreement is open, and an output register with an
asynchronous preset in each strobe pad or a budget for the fabric path would
close it.
