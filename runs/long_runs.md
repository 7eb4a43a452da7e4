# Long Runs of the Traffic Models

## 1 Run

The twelve long runs of the traffic models (specification 10.1) were made
with `make tb-long` on four commits. Every run except the
unloaded one sends 204,000 traffic records after its warm-up.

| Commit | RTL | Testbench | Wall time |
|---|---|---|---|
| 7d40b5f | deb2c68, 12-byte deltas and the first delta unit | first version | 35 min |
| 8f739c5 | 10-byte deltas, rebuilt delta unit and merge | 8f739c5, the 60/40 case again on 9c7e8f8 | 37 min |
| 8cdf8a0 | as 8f739c5 with the faster feed FIFO read and the delta unit's refresh-start and port-move fixes | 8cdf8a0 | 34 min |
| 91c37fd | engine walking its top ten over the loop's gather bus (READ 11 cycles, PURGE_LAST 22), generation wrap detection | 91c37fd | 27 min with `TB_JOBS=4` |

The testbench of 7d40b5f sent up to 15 M records/s in its warm-up, above the
feed contract, and judged port recovery by a stricter rule, so only its
purge times and p99.9 figures are compared. The testbench of 8f739c5 took
the CLEAR pairs of a port move for refreshes, which failed the conflation
check of the 60/40 case at its configure; 9c7e8f8 fixed that with the RTL
unchanged.

## 2 Results

The results are given in the following table. A purge time runs from the
fault to the last byte of its last refresh, and the p99.9 of a purge run is
taken outside the purge window and the recovery of each port. The result is
that of 91c37fd. Commit db03383, the same design without the venue control
and publish port changes of section 8 of Whole Design, Place and Route, gave
the same figures except for the second venue of tb_long_purge_join (853.3 us)
and its recoveries (1,062.9 and 1,083.0 us).

| Case | deb2c68 | 8f739c5 | 8cdf8a0 | 91c37fd | Limit | Result |
|---|---|---|---|---|---|---|
| tb_long_rate_4, p99.9 | 6,143 ns | 3,393 ns | 3,270 ns | 3,270 ns | 5,000 ns | met |
| tb_long_rate_8, p99.9 | 9,958 ns | 5,067 ns | 5,883 ns | 5,883 ns | 5,000 ns | missed |
| tb_long_rate_16, p99.9 | 17,520 ns | 9,611 ns | 10,141 ns | 10,141 ns | 5,000 ns | missed |
| tb_long_idle, max over every port | 663 ns | 663 ns | 662 ns | 662 ns | 1,000 ns | met |
| tb_long_hot, p99.9 | 16,567 ns | 19,331 ns | 15,486 ns | 16,086 ns | 5,000 ns | missed |
| tb_long_drop, p99.9 | 9,762 ns | 5,334 ns | 5,688 ns | 5,688 ns | 5,000 ns | missed |
| tb_long_purge_rate, purge | 2,555 us | 679 us | 678 us | 678 us | 1,000 us | met |
| tb_long_purge_rate, recovery of ports 0 and 1 | | 1,146, 1,162 us | 1,185, 1,182 us | 1,185, 1,181 us | 2,070 us | met |
| tb_long_purge_rate, p99.9 | 10,004 ns | 4,909 ns | 4,947 ns | 4,947 ns | 5,000 ns | met |
| tb_long_purge_link, purge | 2,396 us | 678 us | 679 us | 680 us | 1,000 us | met |
| tb_long_purge_link, recovery | | 1,163, 1,179 us | 1,146, 1,129 us | 1,146, 1,131 us | 2,070 us | met |
| tb_long_purge_link, p99.9 | 8,953 ns | 5,024 ns | 6,693 ns | 6,693 ns | 5,000 ns | missed |
| tb_long_purge_clock, purge | 2,500 us | 690 us | 690 us | 690 us | 1,000 us | met |
| tb_long_purge_clock, recovery | | 1,024, 1,020 us | 1,168, 1,165 us | 1,168, 1,165 us | 2,070 us | met |
| tb_long_purge_clock, p99.9 | 7,598 ns | 4,712 ns | 4,991 ns | 4,991 ns | 5,000 ns | met |
| tb_long_purge_join, purges of venues 5 and 4 | 3,138, 2,997 us | 772, 876 us | 751, 856 us | 751, 853 us | 1,000 us | met |
| tb_long_purge_join, recovery | | 1,173, 1,151 us | 1,152, 1,130 us | 1,063, 1,083 us | 2,070 us | met |
| tb_long_purge_join, p99.9 | 7,412 ns | 4,430 ns | 4,235 ns | 4,480 ns | 5,000 ns | met |
| tb_long_purge_hot, purge | 1,215 us | 626 us | 627 us | 627 us | 1,000 us | met |
| tb_long_purge_hot, p99.9 | 17,914 ns | 14,312 ns | 13,877 ns | 14,668 ns | 5,000 ns | missed, port 1 never recovers |
| tb_long_purge_split, purge | stopped in warm-up | 803 us | 803 us | 803 us | 1,000 us | met |
| tb_long_purge_split, recovery of port 1 | | 665 us | 615 us | 615 us | 4,760 us | met |
| tb_long_purge_split, p99.9 | | 16,710 ns | 20,578 ns | 17,309 ns | 5,000 ns | missed, port 0 never recovers |

On 8cdf8a0 every full-rate run applied between 11.98 and 12.15 M updates/s,
and the reference model's completions carried between 12.66 and 12.83 M
deltas/s, with at least 99.88% of the updates changing the top ten. The
out-of-range run sent 68 records below price 0, and `adjust_range` read 68.
A run prints its figures as follows (tb_long_purge_rate on 8f739c5).

```
NOTE purge of venue 5 (gap): first PURGE op 1.7 us and last byte of the last refresh 679.2 us after the fault, 1024 sides refreshed, limit 1000 us
NOTE publish 0: p99.9 back at 5000 ns 1145.6 us after the last refresh of the purge, bound 2070 us
NOTE latency inside the purge window: 8129 records, median 381846 ns, p99.9 1127642 ns, max 1147554 ns
NOTE p99.9 latency 4909 ns within 5000 ns, feed frames of 8 records
```

## 3 Stage waits

The waits on 91c37fd are the same as on 8cdf8a0 at full rate to the
nanosecond, and in the hot model they are 346 / 8,377 ns in the feed FIFO,
491 / 960 in the merge queue, 160 / 256 in the engine, 2,901 / 5,205 in the
port queue and 7,152 / 16,086 in all. The waits on 8cdf8a0 are given in the following table, as median and p99.9
in ns for each feed framing at full rate, with the hot model beside them.

| Stage | 4 records | 8 records | 16 records | hot |
|---|---|---|---|---|
| feed FIFO | 250 / 303 | 335 / 474 | 506 / 1,161 | 345 / 7,678 |
| merge and adjust | 75 / 96 | 75 / 96 | 75 / 245 | 75 / 544 |
| merge queue to engine | 11 / 395 | 21 / 715 | 32 / 896 | 469 / 907 |
| engine input register and loop | 160 / 181 | 160 / 181 | 160 / 181 | 160 / 203 |
| order restore | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| port queue (delta unit) | 192 / 523 | 192 / 1,920 | 192 / 5,984 | 2,859 / 5,141 |
| publish FIFO and wire | 487 / 2,519 | 530 / 3,741 | 634 / 3,818 | 3,093 / 3,818 |
| total | 1,197 / 3,270 | 1,373 / 5,883 | 1,679 / 10,141 | 7,092 / 15,486 |

## 4 Cause

At full rate the tail is made at the publish port. A feed frame's records
reach their ports together, and with 16 records a frame the port queue in
the delta unit holds them for up to 6.0 us at p99.9. With 8 records the
figure lies around 5 us (4,235 to 6,693 ns over the six full-rate runs on
8cdf8a0, each on its own seed), and with 4 it is met with 1.7 us to spare.
The engines, the order restore and the merge add little. In the hot model
every delta goes to one port, 100,525 of the 203,061 records are carried by
a refresh, and the feed FIFOs hold records behind the saturated ladder for
up to 7.7 us at p99.9.

Every purge meets 1 ms. After a balanced purge both ports recover in 1.02 to
1.19 ms, under the 2.07 ms bound, with a latency of up to 1.03 ms for records
of instruments that wait for their refresh. At 60/40 the heavier port
misses 5 us before the fault as well (a p99.9 of 7.2 and 7.6 us in the two
250 us spans before it on 8cdf8a0), so it cannot recover to it.

## 5 Not checked

The unloaded run has 1,800 records, not 200,000. Each case ran on one seed,
so a p99.9 within a few hundred ns of 5 us can pass or fail with the seed,
as tb_long_purge_link did between 8f739c5 and 8cdf8a0. The RTL of deb2c68
also failed the conflation check in the hot and joined-purge runs. The RTL
of 3f0e285, which had the rebuilt delta unit but the first merge, failed the
fairness check in the hot purge and overflowed the FIFO of feed port 2,
which faulted venue 2. The RTL of 8f739c5 and 8cdf8a0 passes both checks in
every run.

## 6 Two venues in one sweep

Three more runs fault venue 5 and then venue 4 a few microseconds later, as
the sweep of venue 5 starts, so nearly every instrument takes a group of two
PURGE pairs. They were made with `tb/top/build.sh long` on the RTL of
2339c71 (scenarios of 9669a8f and 30bb19f, `TB_JOBS=1` and `2`, 486 to
521 s each). Every purge but one misses 1 ms, as given in the following table.

| Case | Traffic, split | Venue 5 | Venue 4 | p99.9 outside the window | Result |
|---|---|---|---|---|---|
| tb_long_purge_hot_join | hot, balanced | 1,175.0 us | 1,181.0 us | 12,621 ns | missed |
| tb_long_purge_pair | full rate, balanced | 959.4 us | 1,033.7 us | 4,717 ns | missed |
| tb_long_purge_pair_split | full rate, 60/40 | 1,061.8 us | 1,068.8 us | 8,834 ns | missed |

```
FAIL 22806.184 us purge of venue 5 (gap): first PURGE op 2.4 us and last byte of the last refresh 1175.0 us after the fault, 1024 sides refreshed, limit 1000 us
FAIL 23062.472 us purge of venue 4 (gap): first PURGE op 4.3 us and last byte of the last refresh 1033.7 us after the fault, 1022 sides refreshed, limit 1000 us
```

The specification estimates 0.87 ms for two venues on a hot side, with the
engine setting the pace (10.5). The runs give one instrument every 1.9 us at
full rate and 2.3 us in the hot model, while the engines are about 58% and
93% busy, from the applied rates and the 34 cycles of a group's bid PURGE
ops. The pace is that of the word path in venue control. A group of two
fills both word buffers one pair at a time, one word per clk_eng cycle, and
a buffer is freed only when both engines have finished the PURGE that reads
it. The next instrument's reads therefore wait for the group's turn at the
merge and its place in the side queues, which a hot side makes longest. The
three runs are listed misses, and the fix is open (Consolidated Depth
Appliance, Design Review, section 6). The hot and 60/40 runs also miss the
p99.9 figure, as tb_long_hot and tb_long_purge_split do. Each case ran on one
seed, and the engine busy figures are derived, not measured.

## 7 Publish fill limit of 24

The latency bounds (specification 10.8) put the hot model 6.6 us above an
engine side with an ideal refresh port, and the stage waits showed a
saturated port holding its publish FIFO at the fill limit of 40 deltas
(publish FIFO median 3,093 ns in tb_long_hot). Commit c7918bb lowered the
limit to 24, one frame and four more, and `make tb` passed 25 of 25 on it,
with the delta unit's runs and planted faults. `make tb-long` on c7918bb
(`TB_JOBS=3`, tb_long_rate_4 and tb_long_rate_8 stopped before their end)
gave the following figures, beside 91c37fd.

| Case | 91c37fd | c7918bb |
|---|---|---|
| tb_long_hot, p99.9 | 16,086 ns | 14,317 ns |
| tb_long_hot, publish FIFO median | 3,093 ns | 1,149 ns |
| tb_long_purge_hot, p99.9 | 14,668 ns | 12,476 ns |
| tb_long_purge_clock, p99.9 | 4,991 ns | 5,047 ns, missed |
| tb_long_purge_split, port 0 | never back at 5 us, p99.9 17,309 ns | back 12,975 us after the purge against 4,760 us, p99.9 71,067 ns |
| tb_long_purge_rate, p99.9 | 4,947 ns | 4,947 ns |
| tb_long_purge_join, p99.9 | 4,480 ns | 4,235 ns |
| tb_long_rate_8, p99.9 (copy of the RTL, `TB_RTL`) | 5,883 ns | 5,883 ns, 427 deltas replaced by refreshes where none were |
| tb_long_rate_16, drop, link, idle | 10,141, 5,688, 6,693, 662 ns | unchanged |

At full rate the deltas that the FIFO no longer held waited in the live
queue instead, which then passed ``HIGH_WATER`` more often. The port
preferred live deltas for longer, so after the purge at 60/40 the refreshes
of port 0 waited and the recovery bound was missed, and at full rate a few
instruments were conflated. Commit ab8d686 put the limit back to 40. The
fill limit and ``HIGH_WATER`` would have to move together, which was not
tried, and the hot model stays above 5 us whatever the port does, because
its engine side alone gives 8.0 us.

## 8 Both sides hot

tb_long_hot_both (commit 24b4d61) sends the hot model to both sides of
instrument 5, with the checks and limits of tb_long_hot. It was run with
`TB_JOBS=3 tb/top/build.sh long` on tb_long_hot, tb_long_hot_both and a
two-venue case, first on e724855 (the RTL of c20359f) and again on 25b5dda,
the merge of main, with the same figures on both. The runs took 610 to 749 s
each on a machine shared with other runs, and 786 s for the three on 25b5dda
with the testbench build.

| Case | Result | Limit | Verdict |
|---|---|---|---|
| tb_long_hot, p99.9 | 16,086 ns | 5,000 ns | missed, listed |
| tb_long_hot_both, p99.9 | 11,246 ns | 5,000 ns | missed, listed |
| tb_long_hot_both, updates applied | 11.94 M/s | 12 M/s, 5% | met |
| tb_long_hot_both, book, conflation and SRAM words against the model | clean | | met |

```
FAIL 20629.039 us p99.9 latency 11246 ns above 5000 ns, feed frames of 8 records
NOTE 20629.039 us traffic: 204000 updates applied over 17089.8 us, 11.94 M updates/s, 12.14 M model deltas/s, 99.72% change the top ten, 0 records out of range, 0 redraws
```

The stage waits are given in the following table, as median and p99.9 in ns.

| Stage | tb_long_hot | tb_long_hot_both |
|---|---|---|
| feed FIFO | 346 / 8,377 | 331 / 474 |
| merge and adjust | 75 / 544 | 75 / 96 |
| merge queue to engine | 491 / 960 | 21 / 736 |
| engine input register and loop | 160 / 256 | 160 / 277 |
| port queue (delta unit) | 2,901 / 5,205 | 3,061 / 7,008 |
| publish FIFO and wire | 3,093 / 3,818 | 3,018 / 3,821 |
| total | 7,152 / 16,086 | 6,718 / 11,246 |

With both sides hot each engine takes 6 M/s, so the feed FIFO wait that made
most of the one-side tail is gone. The publish port is the limit instead.
Every delta goes to port 1, the model gives 12.14 M deltas/s against its
9.12 M/s, and 104,268 of the 203,431 measured records were carried by a
refresh, which waits in the port queue for up to 7.0 us. The run ran on one
seed.

## 9 Where a sweep of two venues waits

From 50552ff the long runs report the purge reads on the SRAM bus: how long
each 32-word read takes from its first word to its last, the gap to the
next read, the time from a read's last word to its PURGE op at the merge,
and the share of the sweep spent reading. On 50552ff (RTL of c20359f),
tb_long_purge_hot, tb_long_purge_hot_two and tb_long_purge_two were run with
`TB_JOBS=3 tb/top/build.sh long`, and tb_long_purge_rate with the simulator
alone and the plusargs of build.sh. tb_long_purge_hot_join was run on
25b5dda as in section 8, and tb_long_purge_pair with the simulator alone.
tb_long_purge_hot_two and tb_long_purge_two, in the scenarios of 50552ff,
fault venues 5 and 4 together and were the branch's own two-venue cases.
The merge replaced them with tb_long_purge_hot_join and tb_long_purge_pair,
which make the same case on other seeds, and their purge times (1,171.4 and
1,175.1 us, 1,019.6 and 960.6 us) agree with those of section 6.

| Case | Purges | Reads | Reading | Gap to the next read, median / mean | Last word to the merge, median |
|---|---|---|---|---|---|
| tb_long_purge_rate | 678.4 us | 1,024 | 44.4% | 48 / 310 ns | 1,482 ns |
| tb_long_purge_hot | 626.7 us | 1,024 | 44.2% | 32 / 314 ns | 634 ns |
| tb_long_purge_two | 1,019.6, 960.6 us | 2,048 | 53.3% | 8 / 218 ns | 853 ns |
| tb_long_purge_hot_two | 1,171.4, 1,175.1 us | 2,048 | 43.4% | 8 / 323 ns | 973 ns |
| tb_long_purge_hot_join, 25b5dda | 1,175.0, 1,181.0 us | 2,048 | 43.2% | 8 / 326 ns | 973 ns |
| tb_long_purge_pair, 25b5dda | 959.4, 1,033.7 us | 2,048 | 53.3% | 8 / 218 ns | 853 ns |

```
NOTE 22806.184 us purge reads: 2048 of 32 words over 1175.8 us, reading 43.2% of it; span median 248 ns, mean 248; gap to the next read median 8 ns, mean 326; last word to the merge median 973 ns, mean 974
```

Every read takes 248 ns, 31 bus cycles after its first word, so no update
request goes between the words of a read and the bus is busy with purge
reads for under 54% of a sweep. With two venues the four reads of a group
follow each other within a few cycles, and the group then waits about
1.3 us under the hot model and 0.9 us at full rate before the next group's
first read, so an instrument takes 4 x 248 ns of reading and one such wait,
2.28 and 1.86 us. The wait is the time for the group to pass the merge and
for both engines to carry out its PURGE ops, which free its two word
buffers. The SRAM bus does not pace the sweep, and the engine does so only
through the ops queued ahead of the group. The probe does not time the
engines' use of the buffers, so that last step is taken from the RTL of
venue control. The venue that joins second finishes 60 to 75 us after the
other in both full-rate runs, although only two or three instruments are
visited for it in a pass of its own, and that was not traced.

## 10 Testbench SRAM model after an uncorrectable word

The testbench used to zero its SRAM model as soon as an uncorrectable word
was read on the bus. A PURGE pair whose words had been read before that word,
and which passed the merge after it, then took zeros in the model while the
RTL subtracted the words it had read. From e724855 a PURGE takes the model
words as its read found them on the bus, and a read ahead of the zero sweep
returns the words from before it. A PURGE whose words were never read on
the bus fails the run.

tb_venue_sram_purge (c2e42dd) damages a word of venue 5 at instrument 40
while two venues keep the merge busy. The results are given in the
following table, from the simulator of each testbench run on the scenario
as build.sh runs it, and from `make tb` on d2b3b60 (`TB_JOBS=2`, 1,412 s)
and on 9bd3023, the merge of main (`TB_JOBS=4`, 860 s).

| Testbench | tb_venue_sram_purge | Other short scenarios |
|---|---|---|
| c20359f | 4 failed checks, conflation of instrument 39 | not run again |
| d2b3b60 | passes, the PURGE pair of instrument 39 took the words read before the zero sweep | 25 of 25 pass |
| 9bd3023 | passes, as on d2b3b60 | 32 of 32 pass |

On 25b5dda, the first merge of main, tb_reset_rx_read failed with its corner
never seen. Main mended that watch afterwards (5243322), and the scenario
passes on 9bd3023. An earlier run on 52a702d stopped tb_bridge at its 240 s
wall-clock limit on a loaded machine, and it passed in 139 s on d2b3b60.

```
NOTE 2547.395 us uncorrectable word read at address 0x28a00
NOTE 2547.397 us PURGE of venue 5 instrument 39 bid takes the words read before the zero sweep
FAIL 2554.290 us conflation: instrument 39 tag 68258 side 0: book { 1038996:974/0x03 ... }, model { 1038996:1713/0x03 ... }
```

The new check was seen to fail on a copy of the testbench that kept no
read for one ladder in three (tb_purge, `merge: PURGE whose words were never
read on the SRAM bus`). The scenario reports with a note, not a check, that
a PURGE took the words read before the zero sweep, so a later timing change
could leave the case unmade. Update requests that passed the merge before
the word was found and still wait in the controller are carried out after
the zero sweep and are lost in the model. Their slots are freed by the
CLEAR sweep, so only `sram_mismatch` can differ. tb_venue_sram_purge can
have such updates but does not compare the SRAM counters, and the scenarios
that do compare them send no traffic when the word is found. `sram_corrected` is still counted in the model when
a PURGE passes the merge, so a corrected word in a read cut short by the
sweep, or in a read taken before an uncorrectable word, is not counted.
The zero sweep was taken to write addresses 0 to 262,143 in order, as
the controller does.

## 11 Release run

`make tb-long TB_JOBS=6` ran in the release (Release 1.0, step 2, commit
2b48d8d, RTL of 37124c1: the corner fixes, the count of uncounted refresh
pairs and the 14-bit stamp) in 1,917 s. Five runs passed and eleven failed as
listed misses, with no other failure. Every figure of section 2 and of
sections 6 and 8 came out the same as on the RTL before those changes, for
example 3,270 ns for tb_long_rate_4, 678.4 us for the purge of
tb_long_purge_rate, 751.3 and 853.2 us for tb_long_purge_join, 1,033.7 us for
venue 4 of tb_long_purge_pair and 11,246 ns for tb_long_hot_both. Full rate
was 11.90 to 12.15 M updates/s over the runs. Each run used one seed.

## 12 Listed misses check by check

The gate of `make tb-long` used to take any failure of a listed run as its
listed miss, so a purge over 1 ms or a wrong book in a listed run would have
passed. tests/known_misses.tsv now gives one row for each check that a run
may fail, with the band of its figure, from the limit to 5% above the figure
listed. A listed run passes only when it finished, fails on exactly the
checks of its rows with each figure in its band, and every row still fails
(scripts/listed_misses.py, called by the verdict of build.sh and by the
unit benches). Of the planted logs of `make misses-test`, a listed run that
also missed a purge and a model check passed the verdict loop of build.sh
before the change ("1 passed, 0 failed, 1 listed misses", exit 0 beside a
passing run) and fails it now.

`make tb-long TB_JOBS=8` on 4ad45e9 (RTL of 37124c1) ran in 787 s, the
testbench build included, with the figures of the release run. The logs of
the same run on 3c8baeb gave the same failed checks. Five runs passed, and the eleven listed runs failed only
on the checks in the following table, 19 in all. Full rate was 11.90 to
12.15 M updates/s, and the model check was clean in every run.

| Run | Failed checks and figures |
|---|---|
| tb_long_rate_8 | p99.9 latency 5,883 ns |
| tb_long_rate_16 | p99.9 latency 10,141 ns |
| tb_long_drop | p99.9 latency 5,688 ns |
| tb_long_hot | p99.9 latency 16,086 ns |
| tb_long_hot_both | p99.9 latency 11,246 ns |
| tb_long_purge_link | p99.9 latency 6,693 ns |
| tb_long_purge_hot | p99.9 latency 14,668 ns, publish 1 never back at 5 us |
| tb_long_purge_split | p99.9 latency 17,309 ns, publish 0 never back at 5 us |
| tb_long_purge_pair | purge of venue 4 1,033.7 us |
| tb_long_purge_pair_split | purges of venues 5 and 4 1,061.8 and 1,068.8 us, p99.9 latency 8,834 ns, publish 0 never back at 5 us |
| tb_long_purge_hot_join | purges of venues 5 and 4 1,175.0 and 1,181.0 us, p99.9 latency 12,621 ns, publish 1 never back at 5 us |

Each "never back" check is a row of its own now. That of
tb_long_purge_hot_join was not named in the run's earlier reason, and
follows from the hot model as in tb_long_purge_hot. The purge of venue 5 in
tb_long_purge_pair (959.4 us) is within 1 ms, so only venue 4 has a row.
The host bench cdc_stop_tb fails only on its round with a host reset (the
register it reads is random at start, so the row takes any value), and the
engine bench only on PURGE_LAST at 22 cycles, both under `make unit`. Each
run used one seed.
