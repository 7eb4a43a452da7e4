# Clock Crossings, Routed Delays

## 1 Run

The routed seeds 1 to 4 of commit 91c37fd, made by `make pnr-seeds
SEEDS="1 2 3 4"` (nextpnr-ecp5 0.11.1, router1, `--detailed-timing-report`),
were judged again with the crossing check of commit e17a6c8:

    scripts/check_crossings.py build/pnr/seedN > build/pnr/seedN/crossings.txt

The check reads `routed.json`, `report.json` and the speed grade 8 cell
timing of the Trellis database where it is installed. It finds every path
whose launch and capture clocks differ, through any logic, matches each to a
row of the crossing table of the clock and reset plan (section 2) and takes
the arrival that nextpnr reports at the first synchronizer flop as its delay.
A seed takes about 12 s and 0.8 GB (seed 2). In `make crossings-test` the
good cut-down design passes and each of the nine bad cases is rejected (an
unlisted crossing, an unlisted asynchronous reset crossing, a pointer and a
memory read over their bounds, a missing synchronizer, a lost pointer bit,
logic before a synchronizer, a missing arrival and a missing report).

Every seed has 1,392 paths between clocks and one pad input outside the
check (the MDIO input, which belongs to the interface budgets). The arrivals
agree with nextpnr's own worst path of each pair of clocks, for example
1.209 ns from sram.return_fifo.read_gray to read_gray_stage on seed 1 in
both.

## 2 Results

The worst figure of each entry is given in the following table, as the path
with the least margin on each seed (ns). Instances are those found against
those that the plan lists. The basis is the routed arrival, the largest
arrival within the worst path of the pair of clocks where the slave's own
clock reaches the same flop (shared), or an upper bound (row 3 memory).

| Row | Crossing | Instances | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Basis |
|---|---|---|---|---|---|---|---|---|
| 1 | feed record FIFO | 6/6 | 8.000 | 1.688 | 1.643 | 1.962 | 1.398 | routed |
| 2 | link up, clock alive | 12/12 | 10.667 | 2.057 | 1.903 | 1.677 | 1.679 | routed |
| 3 | SRAM request FIFOs | 3/3 | 8.000 | 1.373 | 1.601 | 1.601 | 1.403 | routed |
| 3 | SRAM request FIFOs, memory | 3/3 | 16.000 | 2.960 | 3.018 | 3.116 | 2.960 | bound |
| 4 | SRAM return FIFO | 1/1 | 8.000 | 1.209 | 1.677 | 1.561 | 1.393 | routed |
| 5 | sram_idle | 1/1 | 10.667 | 0.908 | 0.922 | 0.974 | 1.149 | routed |
| 5 | SRAM in reset | 1/1 | 10.667 | 1.138 | 1.177 | 1.172 | 0.974 | routed |
| 6 | publish FIFOs | 2/2 | 8.000 | 1.173 | 1.251 | 1.327 | 1.404 | routed |
| 7 | register bus, request toggle | 9/9 | 8.000 | 1.807 | 2.302 | 1.958 | 1.857 | routed |
| 7 | register bus, fields | 9/9 | 8.000 | 3.129 | 3.141 | 3.047 | 3.132 | shared |
| 8 | register response, answer toggle | 9/9 | 16.700 | 1.636 | 2.328 | 2.102 | 1.431 | routed |
| 8 | register response, fields | 9/9 | 16.700 | 3.765 | 3.485 | 3.649 | 3.881 | shared |
| 9 | venue enables | 6/6 | 10.667 | 1.793 | 1.609 | 1.601 | 1.693 | routed |
| 10 | host fault command | 6/6 | 10.667 | 1.715 | 1.269 | 1.377 | 1.589 | routed |
| 11 | DOMAIN_RESET | 9/9 | 8.000 | 1.619 | 1.390 | 1.388 | 1.412 | routed |
| 12 | RESET_STATUS | 9/9 | 16.667 | 2.191 | 2.450 | 1.955 | 2.206 | routed |
| 12 | PLL lock | 1/1 | none | not timed | not timed | not timed | not timed | untimed |
| 13 | cda_async_fifo reset | 18/18 | 8.000 | 0.990 | 1.246 | 1.638 | 1.344 | routed |
| 14 | feed FIFO reset | 12/12 | 8.000 | 1.407 | 1.358 | 1.431 | 1.325 | routed |
| 15 | reset pin, PLL lock, domains | 8/8 | none | 6.595 | 6.908 | 6.783 | 7.425 | routed |
| 15 | reset pin, PLL lock, clk_tx | 1/1 | none | 5.813 | 6.403 | 6.519 | 5.459 | routed |
| 15 | reset pin, clk_host | 1/1 | none | 6.355 | 5.460 | 5.806 | 5.398 | routed |
| 16 | accepted-delta count | 2/2 | 8.000 | 1.018 | 1.008 | 0.977 | 1.122 | routed |
| 17 | read-delta count | 2/2 | 8.000 | 1.142 | 0.970 | 1.122 | 1.122 | routed |
| 18 | PHY reset | 1/1 | 8.000 | 1.528 | 1.157 | 1.342 | 1.388 | routed |
| 19 | host reset, register crossings | 9/9 | 8.000 | 3.476 | 4.354 | 4.158 | 4.167 | routed |
| 19 | host reset, toggle pulses | 9/15 | 8.000 | 2.011 | 1.657 | 1.424 | 1.889 | routed |

Every delay is within its bound on every seed. The largest share of a bound
is the register field path into clk_tx (3.141 of 8.0 ns on seed 2) and the
host reset into the rx_clk[0] register crossing (4.354 of 8.0 ns on seed 2).
The reset pin reaches the first stage of every reset synchronizer 5.4 to
7.4 ns after the pad, with no bound because the pin has no clock.

## 3 Failures

Each seed fails the check with seven failures, the same on every seed:

    FAIL row 19 host reset, toggle pulses: 9 instances routed, the plan lists 15
    FAIL unlisted crossing rx_clk[0] -> clk_eng, 1 path(s), worst 1.374 ns: feed[*].port.monitor.rx_reset_flag_TRELLIS_FF_Q -> feed[*].port.monitor.sync_reset.stages_TRELLIS_FF_Q.M
    check_crossings: 1392 paths, 7 failures

The host reset synchronizers of the six fault command toggle pulses
(host_registers.venue[n].fault_sync.reset_sync) have the same input, clock
and reset as that of the clk_eng register crossing (eng_crossing.host_reset_sync),
and synthesis merges the seven into one. The plan counts one synchronizer per
toggle, so 18 of the 24 of row 19 exist. The shared synchronizer still feeds
every toggle's comparison a register after the reset is seen, so the merge is
a difference of structure, not of function. Either the flops are kept apart
in the RTL or the plan counts 18.

Each feed port's monitor synchronizes its receive reset into clk_eng
(rx_reset_flag to sync_reset, a two-flop level that raises port_fault), and
no row of the plan lists it. Its delays are 1.596 to 1.949 ns at worst per
seed, within the 10.667 ns that a level into clk_eng would be held to. The
plan needs a row for it.

The reset synchronizer of PHY_RESET (phy_reset_sync) has the inputs of the
clk_tx domain's own reset synchronizer and is merged into it, so row 15 has
its ten synchronizers. The plan does not mention phy_reset_sync. The check
matches the merged flops under either name.

## 4 Not checked

PLL lock starts no path in nextpnr, so its crossing into clk_host (row 12)
and its part of every reset synchronizer input (row 15) are found but not
timed. The memory path of the distributed RAM request FIFOs is bounded from
the read address path through the same LUT, because nextpnr does not time
the write clock to output arc. Paths inside block RAM from the write to the
read port are not modelled. Where two clocks reach one flop, the check takes
the largest arrival within the worst path of the pair, which is the true
figure or above it. The figures are the speed grade 8 maximum delays that
nextpnr uses, with its 0 ns clock network, so clock insertion delay, skew
between the bits of a pointer (bounded by the largest delay here), setup,
hold and other corners are not included. The number of flops per instance is
checked for the pointers, counts and reset synchronizers, not for the
register fields. Rows 12 to 14 accept any launch clock at their synchronizer
flops rather than the one clock of each instance. Instances are found by the
flop names that synthesis gives, so a renamed flop shows as a missing and an
unlisted crossing, never as a pass.
