# Long Runs of the Traffic Models

## 1 Run

The twelve long runs of the traffic models (specification 10.1) were made
with `TB_JOBS=2 make tb-long`, which took 37 minutes on a loaded machine.
Every run except the unloaded one sends 204,000 traffic records after its
warm-up. The testbench of 8f739c5 was used on the RTL of 8f739c5, which has
the 10-byte publish format and the rebuilt delta unit and merge, and the
60/40 purge was run again on 9c7e8f8, whose testbench no longer takes the
CLEAR pairs of a port move for refreshes. The RTL is the same in both.

The earlier run used the testbench of 7d40b5f on the RTL of deb2c68 (12-byte
deltas, first delta unit). Its warm-up sent up to 15 M records/s, above the
feed contract, and its port recovery rule was stricter, so only its purge
times and p99.9 figures are compared here.

## 2 Results

The results are given in the following table. A purge time runs from the
fault to the last byte of its last refresh, and the p99.9 of a purge run is
taken outside the purge window and the recovery of each port.

| Case | deb2c68 | 8f739c5 | Limit | Result |
|---|---|---|---|---|
| tb_long_rate_4, p99.9 | 6,143 ns | 3,393 ns | 5,000 ns | met |
| tb_long_rate_8, p99.9 | 9,958 ns | 5,067 ns | 5,000 ns | missed |
| tb_long_rate_16, p99.9 | 17,520 ns | 9,611 ns | 5,000 ns | missed |
| tb_long_idle, max over every port | 663 ns | 663 ns | 1,000 ns | met |
| tb_long_hot, p99.9 | 16,567 ns | 19,331 ns | 5,000 ns | missed |
| tb_long_drop, p99.9 | 9,762 ns | 5,334 ns | 5,000 ns | missed |
| tb_long_purge_rate, purge | 2,555 us | 679 us | 1,000 us | met |
| tb_long_purge_rate, recovery of ports 0 and 1 | | 1,146 and 1,162 us | 2,070 us | met |
| tb_long_purge_rate, p99.9 | 10,004 ns | 4,909 ns | 5,000 ns | met |
| tb_long_purge_link, purge | 2,396 us | 678 us | 1,000 us | met |
| tb_long_purge_link, recovery | | 1,163 and 1,179 us | 2,070 us | met |
| tb_long_purge_link, p99.9 | 8,953 ns | 5,024 ns | 5,000 ns | missed |
| tb_long_purge_clock, purge | 2,500 us | 690 us | 1,000 us | met |
| tb_long_purge_clock, recovery | | 1,024 and 1,020 us | 2,070 us | met |
| tb_long_purge_clock, p99.9 | 7,598 ns | 4,712 ns | 5,000 ns | met |
| tb_long_purge_join, purges of venues 5 and 4 | 3,138 and 2,997 us | 772 and 876 us | 1,000 us | met |
| tb_long_purge_join, recovery | | 1,173 and 1,151 us | 2,070 us | met |
| tb_long_purge_join, p99.9 | 7,412 ns | 4,430 ns | 5,000 ns | met |
| tb_long_purge_hot, purge | 1,215 us | 626 us | 1,000 us | met |
| tb_long_purge_hot, p99.9 | 17,914 ns | 14,312 ns | 5,000 ns | missed, port 1 never recovers |
| tb_long_purge_split, purge | stopped in warm-up | 803 us | 1,000 us | met |
| tb_long_purge_split, recovery of port 1 | | 665 us | 4,760 us | met |
| tb_long_purge_split, p99.9 | | 16,710 ns | 5,000 ns | missed, port 0 never recovers |

Every full-rate run applied between 11.91 and 12.11 M updates/s, and the
reference model's completions carried between 12.57 and 12.86 M deltas/s,
with at least 99.89% of the updates changing the top ten. The out-of-range
run sent 67 records below price 0, and `adjust_range` read 67. A run prints
its figures as follows.

```
NOTE purge of venue 5 (gap): first PURGE op 1.7 us and last byte of the last refresh 679.2 us after the fault, 1024 sides refreshed, limit 1000 us
NOTE publish 0: p99.9 back at 5000 ns 1145.6 us after the last refresh of the purge, bound 2070 us
NOTE latency inside the purge window: 8129 records, median 381846 ns, p99.9 1127642 ns, max 1147554 ns
NOTE p99.9 latency 4909 ns within 5000 ns, feed frames of 8 records
```

## 3 Stage waits

The waits at full rate on 8f739c5 are given in the following table, as
median and p99.9 in ns for each feed framing, with the hot model beside them.

| Stage | 4 records | 8 records | 16 records | hot |
|---|---|---|---|---|
| feed FIFO | 293 / 367 | 367 / 623 | 677 / 1,199 | 429 / 11,669 |
| merge and adjust | 75 / 96 | 75 / 96 | 75 / 181 | 75 / 555 |
| merge queue to engine | 11 / 363 | 11 / 619 | 11 / 853 | 405 / 1,024 |
| engine input register and loop | 139 / 181 | 139 / 181 | 139 / 181 | 160 / 309 |
| order restore | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| port queue (delta unit) | 192 / 501 | 192 / 992 | 192 / 5,227 | 2,912 / 5,131 |
| publish FIFO and wire | 482 / 2,599 | 533 / 3,661 | 653 / 3,818 | 3,095 / 3,821 |
| total | 1,204 / 3,393 | 1,419 / 5,067 | 1,815 / 9,611 | 7,168 / 19,331 |

## 4 Cause

At full rate the tail is made at the publish port. A feed frame's records
reach their ports together, and with 16 records a frame the port queue in
the delta unit holds them for up to 5.2 us at p99.9. With 8 records the
figure lies around 5 us (4,430 to 5,334 ns over the six full-rate runs, each
on its own seed), and with 4 it is met with 1.6 us to spare. The engines, the order restore and the merge
add little. In the hot model every delta goes to one port, 97,156 of the
202,861 records are carried by a refresh, and the feed FIFOs hold records
behind the saturated ladder for up to 11.7 us at p99.9.

Every purge now meets 1 ms. After a balanced purge both ports recover in
1.02 to 1.18 ms, under the 2.07 ms bound, with a latency of up to 1.03 ms
for records of instruments that wait for their refresh. At 60/40 the heavier
port misses 5 us before the fault as well (a p99.9 of 6.0 and 6.7 us in the
two 250 us spans before it), so it cannot recover to it.

## 5 Not checked

The unloaded run has 1,800 records, not 200,000. Each case ran on one seed,
so a p99.9 within a few hundred ns of 5 us can pass or fail with the seed.
The RTL of deb2c68 also failed the conflation check in the hot and
joined-purge runs. The RTL of 3f0e285, which had the rebuilt delta unit but
the first merge, failed the fairness check in the hot purge and overflowed
the FIFO of feed port 2, which faulted venue 2. The RTL of 8f739c5 passes both
checks in every run.
