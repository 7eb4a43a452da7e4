# Line Coverage, Top-Level Testbench

## 1 Run

`make coverage` builds the top-level testbench once with Verilator 5.046
`--coverage-line`, runs the short and the long scenarios, merges their data
files with `verilator_coverage --write` and `--write-info`, and judges the
result with `scripts/coverage_report.py`. The target fails when the design or
any unit covers less than 90% of its source lines or of its line points, when
a unit of the RTL tree has no data, when a scenario run leaves no data file,
or when a line of the data cannot be parsed. A failing scenario still counts
its lines, so its verdict is listed and left to `make tb` and `make tb-long`.
`make coverage-test` runs the judge on a good case and on ten bad ones
(doctored lcov and data files, a missing file, an empty data folder) in a
few seconds, and CI runs it.

`TB_JOBS=4 make coverage` was run on commit 4c362fb, whose RTL and testbench
are those of the main line at 88ad5c3, in a clean export of the commit. The
26 short scenarios took 35 minutes. 25 passed, and the listed miss
tb_reset_eng_correct failed on its tx_frames count as in `make tb`. The
slowest short scenarios took 385 and 387 s (tb_bridge and tb_venue_sram)
against a wall-clock limit of 400 s, which was raised to 1,200 s afterwards.
Four of the 15 long runs (tb_long_purge_pair, tb_long_purge_pair_split,
tb_long_purge_rate and tb_long_purge_split) were ended by a SIGTERM from
outside the run before they finished (exit 143) and wrote no data, so the
target failed with the following line.

```
coverage.sh: tb_long_purge_pair left no coverage data
```

The four were run again with `TB_JOBS=4 tb/top/coverage.sh long` naming
them, on commit a236bbb (the same RTL and testbench), which replaced their
data and kept that of the other 37 runs. The judge was then corrected to take
the branch points of section 2 and to judge line points, and
`tb/top/coverage.sh report` of commit 8e61986 judged the 41 data files with
the following closing line.

```
coverage_report: passed, 99.0% of source lines and 97.9% of line points, every unit at 90% or above in both
```

Of the 15 long runs five passed and ten failed as listed misses, on the same
figures as in the long-run record (1,033.7 us for venue 4 of
tb_long_purge_pair, 10,141 ns p99.9 in tb_long_rate_16), with no other
failure. Each full-length long run took 9 to 15 minutes instrumented, on a
machine with a load of 12 to 28 on its 15 cores.

## 2 What is counted

With `--coverage-line`, Verilator places a point on every block of
statements (page v_line) and on every arm of an if, a case and a conditional
operator (page v_branch), and records the source lines that each point spans.
The two measures are defined in the following table.

| Measure | Counted | Hit |
|---|---|---|
| Source line | every line of the RTL that at least one point spans | a point that spans it was hit |
| Line point | every point of either page, the instances of a module merged | any instance hit it |

Lines that no point spans are counted by neither measure. These are
declarations, `end` lines, instance connections and continuous assignments
without a conditional operator. Five files have no point at all
(cda_clocks.sv, cda_pkg.sv, feed_port.sv, cda_ecp5_cells.sv and sram_io.sv).
The testbench is not counted. Source lines hide an arm that was never taken
when it shares its line with one that was, so both measures are judged.

## 3 Result

The short and long scenarios together cover the RTL as given in the following
table.

| Unit | Source lines | Hit | Share | Line points | Hit | Share |
|---|---:|---:|---:|---:|---:|---:|
| common | 93 | 93 | 100.0% | 57 | 57 | 100.0% |
| delta | 869 | 864 | 99.4% | 461 | 459 | 99.6% |
| engine | 629 | 629 | 100.0% | 306 | 306 | 100.0% |
| feed | 441 | 439 | 99.5% | 291 | 274 | 94.2% |
| host | 544 | 519 | 95.4% | 330 | 309 | 93.6% |
| merge | 312 | 308 | 98.7% | 160 | 159 | 99.4% |
| prims | 48 | 44 | 91.7% | 29 | 27 | 93.1% |
| publish | 225 | 225 | 100.0% | 150 | 150 | 100.0% |
| sram | 256 | 256 | 100.0% | 126 | 124 | 98.4% |
| top | 30 | 30 | 100.0% | 16 | 16 | 100.0% |
| venue | 477 | 476 | 99.8% | 268 | 267 | 99.6% |
| all | 3,924 | 3,883 | 99.0% | 2,194 | 2,148 | 97.9% |

The short scenarios alone cover 98.3% of the source lines and 97.4% of the
line points, with delta at 96.5% of its lines. The long runs add 25 lines of
delta, most of them the tracked port move (delta_unit.sv 807-814 and
1084-1093), and nothing in any other unit.

## 4 What is not covered

The misses of prims are all in the simulation model of the PLL
(cda_pll.sv 128-129 and 134-135), the `initial` blocks that start clk_tx90 and
clk_sram after their phase delay and then toggle them. Both clocks run in
every scenario. Verilator leaves the point of an `initial` block that begins
with a delay at zero, which a small module built with the same options shows
as well.

The source lines missed in host are the following:

- eng_regs.sv 235-244, the case items of `counter_value`. The function runs
  (its first line is hit 133 times), but every item ends in `return`, and
  Verilator does not count a case item that returns from a function. The
  same small module counts the items when they assign a variable instead.
- eng_regs.sv 138-142, `result_table`, a constant function that is evaluated
  at elaboration for `RESULT_SPLIT` and never at run time.
- reg_cdc.sv 116-120, a request that waited for the late answer of an
  earlier request to a domain with a stopped clock and is then issued. No
  scenario makes an access while an earlier one to the same domain is still
  unanswered (Consolidated Depth Appliance, Interface, sections 6.3 and 7).
- eng_regs.sv 359-360, an access in the engine's register space that is
  neither a register, the port table nor a cost, answered
  `STATUS_ADDRESS`.
- host_bridge.sv 318, host_usb_fifo.sv 225 and reg_cdc.sv 138, the `default`
  arms of state machines whose states are all named.

Feed misses 17 line points but only 2 source lines. Every filter and
malformed check of feed_parser.sv (lines 174 to 192 and 204, a wrong MAC
address, EtherType, header length, fragment, protocol, IP address, UDP port,
version, venue, record count or length, or IPv4 header checksum), a receive
error during the preamble (line 110), a frame long enough to saturate the byte
offset (line 113) and the rx_filtered and rx_malformed counters of
feed_registers.sv are never taken at the top level, because the scenario
language has no command that sends such a frame. The feed unit test sends
filtered and malformed frames, but its coverage is not measured.

The other units miss 12 source lines between them: delta_unit.sv 718-720
(a skip that ends with a tracked port move), the two lines of the function
`needs_state` in delta_order.sv, feed_parser.sv 205 (the IPv4 header
checksum above) and 402 (one branch of the frame counters), merge_adjust.sv
512-515 (a cost access to venue 6 or 7, answered `STATUS_ADDRESS`) and the
`default` arm of the venue state machine in venue_control.sv. The two points
of sram_controller.sv that are missed without a missed line are the
compare-error arms of a CHECK token (lines 616 and 617).

## 5 Not checked

Toggle and expression coverage were not measured, and the unit tests were
not instrumented. The coverage is that of the behavioural models that every
simulation uses (the ladder RAMs of engine_ram.sv and the PLL model), not of
the synthesized netlist. Each long scenario was run with one seed. The whole
of `make coverage` was not run again after the judge was corrected, because
the scenario stages of 4c362fb and 8e61986 are the same and only the judge
changed. Verilator's handling of the two constructs of section 4 was seen in
a small module outside the repository, not in its documentation.

## 6 Release run

`make coverage TB_JOBS=6` ran end to end in the release (Release 1.0, step 2,
commit 2b48d8d, RTL of 37124c1) in 3,363 s, beside four routing runs. The
target merged 50 data files of the short, extra and long scenarios itself and
passed, as given in the following table.

| Unit | Source lines | Hit | Share | Line points | Hit | Share |
|---|---|---|---|---|---|---|
| common | 93 | 93 | 100.0% | 57 | 57 | 100.0% |
| delta | 872 | 867 | 99.4% | 464 | 462 | 99.6% |
| engine | 629 | 629 | 100.0% | 306 | 306 | 100.0% |
| feed | 461 | 459 | 99.6% | 310 | 293 | 94.5% |
| host | 541 | 516 | 95.4% | 332 | 311 | 93.7% |
| merge | 314 | 310 | 98.7% | 161 | 160 | 99.4% |
| prims | 48 | 44 | 91.7% | 29 | 27 | 93.1% |
| publish | 225 | 225 | 100.0% | 150 | 150 | 100.0% |
| sram | 256 | 256 | 100.0% | 126 | 124 | 98.4% |
| top | 30 | 30 | 100.0% | 16 | 16 | 100.0% |
| venue | 490 | 489 | 99.8% | 277 | 276 | 99.6% |
| all | 3,959 | 3,918 | 99.0% | 2,228 | 2,182 | 97.9% |
