# Line Coverage, Top-Level Testbench

## 1 Run

`tb/top/coverage.sh short` was run on commit 693d7a1 with `TB_JOBS=6`. It
builds the top-level testbench with Verilator 5.046 `--coverage-line`, runs
the 24 short scenarios (all 24 passed in the instrumented build), merges their
data with `verilator_coverage --write-info` and reports each unit with
`scripts/coverage_report.py`. Verilator counts a line point for each block of
statements, so a unit's lines are its blocks, not its source lines. The long
scenarios follow in section 3.

## 2 Result

The covered points per unit are given in the following table.

| Unit | Points | Hit | Share |
|---|---|---|---|
| common | 93 | 93 | 100.0% |
| delta | 869 | 839 | 96.5% |
| engine | 581 | 581 | 100.0% |
| feed | 441 | 439 | 99.5% |
| host | 543 | 519 | 95.6% |
| merge | 312 | 308 | 98.7% |
| prims | 45 | 41 | 91.1% |
| publish | 223 | 222 | 99.6% |
| sram | 250 | 250 | 100.0% |
| top | 30 | 30 | 100.0% |
| venue | 471 | 471 | 100.0% |
| all | 3,858 | 3,793 | 98.3% |

Every unit is above the 90% that the release asks for. The largest uncovered
groups are the following:

- delta_unit.sv 1084-1093 and 807-814: a port move, which no short scenario
  makes at the top level (the delta unit test covers it),
- eng_regs.sv 227-235 and 136-140: the counter select function and the
  result table function, whose bodies Verilator counts as points although
  they are evaluated at elaboration or inlined,
- reg_cdc.sv 116-120: a request that waited for the late answer of an
  earlier, timed-out request (state HOST_PREVIOUS) and is then issued,
- merge_adjust.sv 512-515: a cost access to venue 6 or 7, which the map
  answers ADDRESS,
- cda_pll.sv 128-135: the simulation model's clock generators, whose
  delayed starts Verilator counts as points.

## 3 Long scenarios

`tb/top/coverage.sh long` was then run on commit 0dadc2d (the same RTL) with
`TB_JOBS=4`, in 27 minutes. The twelve long runs gave the same results as
without coverage (five pass, and the seven listed misses fail on their
latency figures). Alone they cover 95.2% of the points (host 80.1%, venue
93.6%). The data of both runs, merged with `verilator_coverage --write-info`,
give the following table.

| Unit | Points | Hit | Share |
|---|---|---|---|
| common | 93 | 93 | 100.0% |
| delta | 869 | 864 | 99.4% |
| engine | 581 | 581 | 100.0% |
| feed | 441 | 439 | 99.5% |
| host | 543 | 519 | 95.6% |
| merge | 312 | 308 | 98.7% |
| prims | 45 | 41 | 91.1% |
| publish | 223 | 222 | 99.6% |
| sram | 250 | 250 | 100.0% |
| top | 30 | 30 | 100.0% |
| venue | 471 | 471 | 100.0% |
| all | 3,858 | 3,818 | 99.0% |

The long runs cover the port move, which the 60/40 case makes. The groups
left uncovered are those of section 2 but the port move, and two lines of the
order restore (delta_order.sv 31-32).
