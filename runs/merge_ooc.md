# Merge, Out-of-Context Timing

## 1 Run

The fair merge and adjust (`merge_adjust`) was synthesized and placed and
routed alone with `flow/ooc.sh merge_adjust 125 <dir> "1 2 3"`. The script
runs `synth_ecp5` (Yosys 0.69) with its default options and then
nextpnr-ecp5 0.11.1 on seeds 1 to 3 side by side, with `--85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 125` and the
default router. The target is 125 MHz, a third above the 93.75 MHz of
clk_eng. In out-of-context mode the clock is ideal and the ports are not
routed, so only the merge's own register-to-register paths are timed.

Commit 079e982 has the merge of 5f6253f and gave the same figures as the run
recorded for that commit. Commit 0bffa65 has the reworked choice, and
4220d38 gates the grant registers without the port search and decodes the
record kind in a form that Icarus elaborates, with the same logic.

## 2 Results

The routed maximum frequencies are given in the following table.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | 125 MHz |
|---|---|---|---|---|
| 079e982 | 126.97 | 117.66 | 133.51 | missed on seed 2 |
| 0bffa65 | 150.51 | 140.75 | 153.66 | met on every seed |
| 4220d38 | 147.73 | 150.42 | 141.68 | met on every seed |

The worst paths of the three commits are compared in the following table.
Cells are the LUT4, PFUMX and L6MUX21 cells that nextpnr lists on the path.

| Commit | Seed | Path | Cells | Delay (ns) | Routing (ns) |
|---|---|---|---|---|---|
| 079e982 | 1 | buffer_level to holdoff[0] (LSR) | 11 | 7.88 | |
| 079e982 | 2 | buffer_valid to holdoff[4] (LSR) | 9 | 8.50 | 6.20 |
| 079e982 | 3 | buffer_level to port_streak (LSR) | 9 | 7.49 | |
| 0bffa65 | 1 | port_held to refill_ready | 9 | 6.64 | 4.66 |
| 0bffa65 | 2 | buffer_level to port_held | 7 | 7.11 | 5.30 |
| 0bffa65 | 3 | buffer_valid to port_held | 8 | 6.51 | 4.59 |
| 4220d38 | 1 | port_held to lock | 9 | 6.77 | 4.58 |
| 4220d38 | 2 | buffer_valid to lock | 8 | 6.65 | 4.64 |
| 4220d38 | 3 | buffer_level to lock | 8 | 7.06 | 5.06 |

The synthesized merge of 4220d38 uses 1,728 LUT4, 169 PFUMX, 39 L6MUX21, 94
CCU2C, 80 TRELLIS_DPR16X4, 2,458 flip-flops and 6 DP16KD (079e982: 1,765
LUT4, 223 PFUMX, 28 L6MUX21, 72 CCU2C, 80 TRELLIS_DPR16X4, 2,448
flip-flops). The side queues went from 8 to 16 entries in the same number of
distributed RAM cells.

## 3 Cause and fix

On 079e982 every worst path ran from a port head buffer through the whole
source choice into the marker holdoff or the port share counter. Each port
first tested the room of the side that its head needed, then compared its
number with the binary round-robin pointer of its class. The three classes
were searched in turn order with small adders, the winner was encoded to a
port number, and each holdoff compared that number with its own index
before a reset-style load through LSR. The full device showed the same path
at 17 levels and 12.35 ns.

The choice now tests side room once per class, after the port terms, so a
port's request is one LUT of buffer_valid, port_held, buffer_level,
buffer_side and venue_accept. Each class keeps a one-hot mask of the ports
after its last grant, the class turn is one-hot, and the grant stays one-hot
up to the take, where it is encoded for the marker venue and the op. The
holdoff is loaded at the take from the registered grant, one cycle later
and one lower, and the port is held in that cycle by the same term, so the
record after a marker is still chosen four cycles after it. The grant,
refill and hold registers are gated by the lock and the port share only,
because the grant is already empty when no port is found. What remains is
seven to nine cells, and about 70% of the delay is routing. On 4220d38 the
worst path on every seed runs through the port search into the internal
source lock (port_found, internal_turn, internal_go), with 13% margin on
seed 3.

```
079e982 seed 2
  clk-to-q  0.40  0.40 Source buffer_valid_TRELLIS_FF_Q_3.Q
   routing  0.82  7.61 Net holdoff[4]_TRELLIS_FF_Q_DI_LUT4_Z_1_C[3] (67,37) -> (70,36)
     setup  0.29  8.50 Source holdoff[4]_TRELLIS_FF_Q_2.LSR
  2.30 ns logic, 6.20 ns routing
0bffa65 seed 2
  clk-to-q  0.40  0.40 Source buffer_level_TRELLIS_FF_Q_3.Q
   routing  1.09  5.63 Net class_after[0]_TRELLIS_FF_Q_4_DI_LUT4_Z_C[3] (64,45) -> (63,40)
     setup  0.00  7.11 Source port_held_TRELLIS_FF_Q.M
  1.81 ns logic, 5.30 ns routing
4220d38 seed 3
  clk-to-q  0.40  0.40 Source buffer_level_TRELLIS_FF_Q.Q
   routing  1.05  5.31 Net port_streak_TRELLIS_FF_Q_LSR_LUT4_Z_C[5] (76,47) -> (71,52)
     setup  0.00  7.06 Source lock_TRELLIS_FF_Q.M
  2.00 ns logic, 5.06 ns routing
```

## 4 Side queues and the full-rate run

The merge held at most 8 ops ahead of each engine, counted from the choice.
In the bursts of the full-rate model a side filled that window, and then
every port whose next record was for that side stopped, with its records for
the other side behind it. The queues now hold 16 ops. Credits are counted at
the take, two cycles after the choice, so room is kept for three choices
not yet counted. With room for only two, the unit test's two-port stall
overruns the queue and loses an op. That margin is one of the merge's
planted faults.

tb_long_rate was run alone before and after with `TB_JOBS=2
tb/top/build.sh long tests/cases/tb_long_rate.txt`. Its figures are given
in the following table.

| Commit | Median (ns) | p99.9 (ns) | Feed to merge, median (ns) | Merge to publish FIFO, median (ns) |
|---|---|---|---|---|
| 079e982 | 2,909 | 7,686 | 1,431 | 1,088 |
| 0bffa65, 4220d38 | 2,915 | 7,683 | 973 | 1,525 |

The wait moved from before the merge to the side queues, and the total did
not change. The records wait for the engines in the bursts of the model,
wherever the queue is. The p99.9 still fails its 5 us check, as before.

A copy of the testbench with extra probes, which is not in the repository,
split the wait further. On 079e982 the port FIFOs held a record for a median
of 989 ns from the end of its frame. A replay of the same arrivals through a
FIFO read at one record per 6 cycles with no back-pressure gives 666 ns, so
about 510 ns of the median is the FIFO read rate (frames of 16 records
commit at once and leave at one record per 64 ns) and 323 ns was
back-pressure from the merge. On 0bffa65 the FIFO part is 668 ns, which is
the read rate alone. The same probes counted the cycles in which an engine
could take an op, the merge had none for it and a record waited in a head
buffer. These were 28,096 and 29,467 cycles for the two sides before and
13,790 and 13,541 after, and the cycles of that kind with no choice in two
cycles fell from 10,692 and 12,155 to 2,579 and 2,565.

## 5 Not run

The whole design was not placed and routed with this merge, so its clk_eng
figure on the device is not known. The out-of-context figures time no path
from or to the port FIFOs, the engines or venue control.

The merge's read-side reset input (rec_in_reset) is not yet driven by the
feed ports in cda_top and stays at its default of 0, so the top-level runs
above do not exercise the recheck. Only the merge unit testbench does.
