# Ladder Engine, Out-of-Context Timing

Three engine designs were timed alone. Sections 1 to 4 record the first,
section 5 the second and third, and sections 6 to 9 the changes to the third.
The engine in the design is that of commit f0ca774 (section 9).

## 1 Run

One ladder engine (`ladder_engine`, SIDE 0) was synthesized and placed and routed alone by `flow/ooc_engine.sh`. The script runs `synth_ecp5` with its default options and then nextpnr-ecp5 0.11 on three seeds side by side, with `--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 125` and the default router. The target is 125 MHz, a third above the 93.75 MHz engine clock, because the full device will take part of that margin back.

In out-of-context mode the clock net and every top-level port are left unrouted, so the clock is ideal and the paths to and from the neighbouring units are not timed. The figures below therefore cover the engine's internal register-to-register paths only.

## 2 Resources

The synthesized engine uses the cells in the following table. The 68 block RAMs are the 64 ladder RAMs (32 slots of 512 x 72) and the four generation RAMs (512 x 128), all inferred.

| Cell | Count |
|---|---|
| LUT4 | 12,726 |
| CCU2C | 1,282 |
| PFUMX / L6MUX21 | 545 / 36 |
| TRELLIS_DPR16X4 | 118 |
| TRELLIS_FF | 22,410 |
| DP16KD | 68 |

After packing, nextpnr reports 16,584 TRELLIS_COMB cells and 22,410 flip-flops, 20% and 27% of the device. That is more than twice the 7,500 LUTs that the requirements estimate for one engine. Removing one block at a time from a copy of the v4 design showed where the LUTs go, as given in the following table.

| Block | LUT4 |
|---|---|
| insert write-back mux, 66 bits in each of 32 slots | 2,350 |
| adder operand, UPDATE addend or negated PURGE word | 2,160 |
| completion select and record formation | 1,790 |
| price equality compares | 340 |

The flip-flops are mostly the ladder itself, which is held in five pipeline registers of 32 x 76 bits between the RAM output and the RAM input.

## 3 Results

The final design gave the maximum frequencies in the following table.

| Seed | Fmax (MHz) | 125 MHz |
|---|---|---|
| 1 | 120.76 | missed |
| 2 | 115.54 | missed |
| 3 | 128.98 | met |

## 4 Critical paths and changes

The first complete version routed badly. Its placement estimate was 64 MHz, and router1 had not finished after ten minutes. A later version with lighter selects (v3 below) still placed at 57 MHz, and router2 did not converge, with overused wires rising from 7,700 to 8,800 between iterations 7 and 14. Synthesis showed why. ABC folded the rank compare of the completion select into every output bit, so the 66-bit 32:1 select took about 2,600 LUT4 instead of about 1,400, and the purge operand took more than three LUTs per bit. The selects were rewritten as explicit AND-OR reductions over a registered one-hot, and the operand was reduced to one LUT per bit by delivering the purge words negated and clearing unused operands through the flip-flop reset.

Once routed, every critical path was more than three quarters routing. The 64 ladder RAMs sit in rows across the die, the per-slot registers are placed next to them, and any path that gathered a value from all slots and broadcast a result back within one cycle crossed the die twice. The following lines are from the reports of v4 to v11, with long net names shortened.

```
v4 seed 2  routing  2.04  8.76 Net compare_slot[3].match (50,54) -> (25,36)
           1.94 ns logic, 8.20 ns routing                        98.61 MHz
v4 seed 1  routing  2.78 10.12 Net op_valid_LUT4_C_Z_LUT4_C_Z (59,63) -> (43,28)
           2.16 ns logic, 7.96 ns routing                        98.82 MHz
v7 seed 2  routing  2.64  6.70 Net record_buffer.pop (82,18) -> (75,57)
           3.32 ns logic, 7.88 ns routing                        89.25 MHz
v9 seed 2  routing  2.83  6.55 Net insert_rank[3] (61,59) -> (44,32)
           2.08 ns logic, 6.13 ns routing                       121.77 MHz
v10 seed 2 routing  2.37  9.11 Net spare_valid_TRELLIS_FF_Q_DI_LUT4_D_Z (58,66) -> (96,57)
           1.79 ns logic, 7.32 ns routing                       109.77 MHz
v11 seed 3 routing  1.10  8.02 Net pick_..._CCU2C_CIN_COUT (50,56) -> (49,60)
           2.23 ns logic, 6.09 ns routing                       120.18 MHz
v12 seed 1 routing  1.99  6.90 Net more_PFUMX_Z_C0_LUT4_Z_1_D[2] (44,55) -> (55,33)
           1.50 ns logic, 6.78 ns routing                       120.76 MHz
```

Each step removed the path that had limited the version before it, with the results in the following table. One seed can move by 20 MHz between runs, so a single seed per version is a weak comparison (v5 is an example). Every version passed the unit testbench, including the seven-cycle single-ladder rate.

| Version | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| v1 | first complete version | not routed (64 placed) | | |
| v3 | AND-OR selects, one-LUT operand | not routed (57 placed) | | |
| v4 | address and enable copies per eight slots, select split into group and final OR | 98.82 | 98.61 | |
| v5 | insert slot gated at the write stage, purge pass decision off the select key, write load enable copies | 93.46 | | |
| v7 | price compares moved to the stage after the RAM register, registered credit flags, spare register loaded without the issue decision | 99.44 | 89.25 | |
| v9 | beat sources registered before the record buffer, credits returned one cycle late | | 121.77 | 103.10 |
| v10 | insert rank summed a stage earlier, issue gate registered | 95.16 | 109.77 | 105.53 |
| v11 | input buffer in distributed RAM, so the issue decision moves a pointer instead of loading a wide head register | 120.06 | stopped | 120.18 |
| v12 | PURGE continuation picks its slot and rank in two cycles | 120.76 | 115.54 | 128.98 |

The RAM loop was not lengthened by any of these changes. An op on a ladder still reads seven cycles after the previous op on that ladder, and the extra stages are all on the completion side, after the RAM write.

## 5 Synthesis options

The synthesis options were compared with the results in the following table. In yosys 0.69 `synth_ecp5` always maps with ABC9, so `-abc9` and `-noabc9` are accepted and change nothing. On the v3 RTL both gave exactly the default cell counts, and they were not repeated on the final RTL.

| Options | LUT4 | PFUMX | L6MUX21 | CCU2C |
|---|---|---|---|---|
| default (ABC9, wide LUTs) | 12,726 | 545 | 36 | 1,282 |
| `-abc9`, `-noabc9` (v3 RTL) | same counts as the default | | | |
| `-nowidelut` | 12,632 | 0 | 0 | 1,282 |

Without wide LUTs the engine needs 94 fewer LUT4 and no slice multiplexers, under 1% of its logic. The wide-LUT mappings cost no LUTs of their own and give fewer logic levels, and every critical path above is mostly routing, so the full flow should keep the default options. This was judged from synthesis alone. No place and route run was made with `-nowidelut`.

## 6 Open points

The 125 MHz target was met on one seed of three. Seeds 1 and 2 are limited by the same path, the PURGE test for emptied levels (`more`), which gathers a flag from all 32 slots at the write stage and sets the beat count of the write stage within one cycle. It can be registered a cycle earlier in the same way as the insert flag, and that has not been done. The remaining paths are all in control around the RAM loop, not in the loop itself, and each is 75% or more routing, because the slot registers follow their RAMs across the die. The engine was timed alone only, so the paths to the merge, the delta unit, the SRAM controller and venue_control were not checked, and neither was hold. The LUT and flip-flop counts above are a risk for the full device and were not reduced below the figures given.

## 5 Second and third designs

The second design moved the wide work into 32 slot cells beside their RAM
pairs, kept a small central decision stage, and still started an op every
cycle on different ladders. It reached 126.7, 129.7 and 113.3 MHz on seeds 1
to 3 with 14,263 LUT4 and 25,188 flip-flops. The limiting path was the slot
compare, whose match LUT fed both the slot and the central gather and was
placed up to 49 columns from its RAM.

Both pipelined designs carry the whole ladder through several register
stages. With two of the first design the whole design needed 67,227
flip-flops (80%) and 59,933 LUT cells, and it did not place: static
legalisation of 83,046 cells had not finished after 20 minutes on seeds 1 and
2, and the analytical placer stopped with "Unable to find legal placement for
cell engine[0].ladder.write_request_TRELLIS_FF_Q_14 of type TRELLIS_FF". The
third design therefore takes one op at a time per side. Each slot keeps one
read register, the selected slot is written through the high byte lanes of
its RAM straight from the group broadcast, and every result comes back over
one keyed OR bus. The loop is 6 cycles on any ladder.

The three designs are compared in the following table.

| Figure | First | Second | Third (in the design) |
|---|---|---|---|
| LUT4 | 12,726 | 14,263 | 7,232 |
| CCU2C | 1,282 | 1,293 | 846 |
| TRELLIS_FF | 22,410 | 25,188 | 5,307 |
| DP16KD | 68 | 68 | 68 |
| Loop, one ladder | 7 cycles | 7 cycles | 6 cycles |
| Ops on different ladders | 1 per cycle | 1 per cycle | 1 per 6 cycles |
| Fmax seeds 1 / 2 / 3 (MHz) | 120.8 / 115.5 / 129.0 | 126.7 / 129.7 / 113.3 | see below |

The third design's own runs gave 109.6 MHz (v2, seed 3, path from the step
counter through op_ready into the credit counters), 124.7 and 124.6 MHz (v3,
slot compare into the group count, and map select into a 32-bit carry), and
129.53 MHz on seed 2 of the final version with the limiting path outside the
loop. Seeds 1 and 3 of that version were stopped unrouted after 25 minutes
with about 5,000 overused wires, because the static placer packs the logic
densely while the RAMs stay spread over the die.

    Info: Max frequency for clock 'clk_eng': 129.53 MHz (PASS at 125.00 MHz)
    Info: 1.67 ns logic, 6.05 ns routing

The run of `flow/ooc_engine.sh` on the committed engine is in section 6.

## 6 Committed engine

`flow/ooc_engine.sh` on the engine of commit 05f19a7 gave the results in the
following table. The script stops a seed that has not routed after its time
limit and counts it as a failure.

| Seed | Result |
|---|---|
| 1 | not routed in the limit (placement estimate 97.62 MHz) |
| 2 | 129.53 MHz, meets 125 MHz |
| 3 | not routed in the limit (placement estimate 76.00 MHz) |

The engine alone therefore meets the target of a third above its clock on one
seed of three, and the other two do not finish routing. The limiting path of
seed 2 is outside the loop, from the result register into the completion
record, with three spare cycles in which to split it.

## 7 Routability and closure

The committed engine of section 6 routed on one seed of three. Ten changes
were then made, each checked with the unit testbench and its three planted
faults, and the result was timed by `flow/ooc.sh ladder_engine 125` on seeds
1 to 3 with the static placer and router1. The main ones were these. The RAM
output latch reads once per op through the read enable and is cleared by the
RAM's own reset, so the per-slot read registers load every cycle with no
enable and no reset (the `capture` fan-out of about 600 per group and 2,432
resets are gone). Each group reduces its own slot flags and picks its own
update slot. Price and map are formed inside each slot, so the group write
broadcast fell from 77 to 43 bits. The event counters add a registered event
a cycle late. Ops are registered on arrival, and completions and SRAM
requests leave through a small output register. The change that made every
seed route was to let synthesis merge the four groups' identical op, key,
address and write-control registers into one, because each group's RAMs span
65 to 70 columns and four copies meant four die-wide trees per bit.

The results are given in the following table.

| Figure | Section 6 | Closure |
|---|---|---|
| LUT4 / CCU2C | 7,232 / 846 | 7,551 / 846 |
| TRELLIS_FF | 5,307 | 6,001 |
| TRELLIS_COMB after packing | 9,986 | 10,317 |
| Seed 1 | not routed in 25 minutes | 130.40 MHz, routed in 438 s |
| Seed 2 | 129.53 MHz | 143.55 MHz, routed in 221 s |
| Seed 3 | not routed in 25 minutes | 125.44 MHz, routed in 526 s |
| Loop on one ladder | 6 cycles | 6 cycles |
| Op taken to first completion beat | 12 cycles | 13 cycles |
| Op taken to SRAM request | 11 cycles | 13 cycles |

Seed 3 passes by 0.44 MHz. Its path runs from the shared key register through
the key decode, which synthesis shares between slots, across the die:

    routing 1.22  Net bank[0].slot_group.key[5] (64,62) -> (64,50)
    routing 2.10  ... (22,44) -> (68,44)   1.42 ns logic, 6.55 ns routing   125.44 MHz

A one-hot key mode held in the key register is the next step for it. Hold
and the paths to the neighbouring units were not checked out of context.

## 8 One-pass READ and one-op PURGE

The engine of commit 079e982 walked READ and PURGE one rank a cycle on the
loop's own read registers. A READ or CLEAR held the loop for 17 cycles and a
PURGE for 8 + n cycles on a ladder of n levels, 39 when full, against the
limits of 12 in the specification, section 10.2. Commit f35b808 keeps UPDATE
and CORRECT at 6 cycles and changes the rest. Every slot keeps a copy of its
level, taken from the RAM output latch, and a second keyed bus walks ranks 0
to 9 of the copies while the next ops run, so a READ holds the loop for one
pass. A PURGE picks the SRAM words of one slot in each half of a group a cycle
and writes the new quantities through two adders per group, asks the slots
for their deleted ranks one block of eight ranks a cycle, lets every slot
count the kept ranks below its own, writes all ranks at step 10 and reads the
ladder back for its copy. CLEAR writes in one pass and its ten empty beats
come from the output stage. The unit testbench measured the cycles in the
following table with the input kept full (`tb/unit/engine/run.sh`, sides 0
and 1, seeds 1 and 2, commit f35b808).

| Op | 079e982 | f35b808 |
|---|---|---|
| UPDATE, CORRECT, FENCE | 6 | 6 |
| READ | 17 | 6 alone, 11 back to back |
| CLEAR | 17 | 6 |
| PURGE of a full ladder | 39 | 12 |

The copy and its bus are most of the cost. Removing only the walk bus from a
copy of the RTL saved 1,685 LUT4 and about 2,700 flip-flops, and removing the
deleted-rank lanes and the slot rank count as well saved 1,396 LUT4 and 295
CCU2C more. Counting the kept ranks with one masked count instead of an adder
loop took 341 LUT4 and 96 CCU2C of that back. Synthesis and the routed runs
of `flow/ooc.sh ladder_engine 125 DIR "1 2 3"` gave the figures in the
following table.

| Figure | 079e982 | f35b808 |
|---|---|---|
| LUT4 / CCU2C | 7,648 / 846 | 10,780 / 1,123 |
| PFUMX / L6MUX21 | 599 / 43 | 1,327 / 39 |
| TRELLIS_FF | 7,345 | 10,491 |
| TRELLIS_COMB after packing | 10,414 | 14,392 |
| DP16KD / TRELLIS_DPR16X4 | 68 / 96 | 68 / 96 |
| Wire length after placement, seeds 1 / 2 / 3 | 132,864 / 127,970 / 129,039 | 155,881 / 143,139 / 157,995 |
| Router1 time, seeds 1 / 2 / 3 (s) | 470 / 442 / 565 | 846 / 465 / 880 |
| Fmax, seeds 1 / 2 / 3 (MHz) | 131.27 / 133.21 / 135.10 | 131.61 / 139.12 / 134.92 |

Every seed meets 125 MHz. Each limiting path is outside the loop and mostly
routing. Seed 1 runs from a slot's flags through its generation increment to
the group's generation RAM 85 columns away, seed 2 from the step count
through the purge step decode into capture_request, and seed 3 from the
output FIFO pops into the beat credit counter:

    seed 1  routing  2.30  5.64 Net bank[2]...slot_cell.next_generation_LUT4_Z_2_D[1] (69,48) -> (114,45)
            1.49 ns logic, 6.11 ns routing     131.61 MHz
    seed 2  routing  2.05  6.49 Net capture_request (76,63) -> (90,86)
            1.76 ns logic, 5.43 ns routing     139.12 MHz
    seed 3  routing  2.40  6.53 Net beat_buffer.pop (65,37) -> (64,76)
            1.83 ns logic, 5.58 ns routing     134.92 MHz

Commit 46acb34 registered the purge phase flags and the READ capture a cycle
ahead and returned the credits a cycle after their pops. Seed 1 then reached
141.42 MHz, limited by the write decode into the group write register, but
seeds 2 and 3 placed at 193,752 and 197,617 wire length and still had 18,524
and 27,840 overused wires at the last report before the 40-minute limit
stopped them. The change adds nine flip-flops, so the difference is the
placement draw. Commit 3a7df3b
restores the RTL of f35b808, whose fresh synthesis gives the same cells,
connections and nets as the netlist routed above. A placement-only run of the
46acb34 netlist with the walk bus tied to zero gave 108,770, 108,469 and
156,315, so the second bus adds tens of thousands to the wire length and
leaves the engine near the edge of what the static placer routes in 40
minutes.

Hold, the paths to the neighbouring units and the generation increment path
were not changed or checked. The whole design has not been placed and routed
with this engine, which adds about 4,000 LUT cells and 3,150 flip-flops a
side.

## 9 Walk over the loop's gather bus

The whole design with the engine of section 8 did not finish routing (Whole Design,
Place and Route, sections 7 and 8), so the ladder copy and its walk bus were
removed. A READ now keys ranks 0 to 9 on the loop's own gather bus, and a
PURGE_LAST reads the ladder back and does the same, which holds the loop for
11 and 22 cycles (specification, section 10.2). The engine was timed alone
with `flow/ooc_engine.sh` (static placer, router1, 125 MHz, seeds 1 to 3) at
three commits: 879375c with the level in the block RAM output register,
bdd3e0a with the purge phase decode and the slot rank decode registered a
cycle ahead, and f0ca774 with the level register back in the fabric.

| Figure | f35b808 | 879375c | bdd3e0a | f0ca774 |
|---|---|---|---|---|
| LUT4 / CCU2C | 10,780 / 1,123 | 9,422 / 1,155 | 9,537 / 1,186 | 9,506 / 1,186 |
| TRELLIS_FF | 10,491 | 5,738 | 6,069 | 8,373 |
| Block RAMs | 68 DP16KD | 64 PDPW16KD, 4 DP16KD | same | same |
| Wire length, seeds 1 / 2 / 3 | 155,881 / 143,139 / 157,995 | 156,977 / 145,909 / 112,487 | 115,428 / 146,732 / 149,462 | 155,119 / 159,851 / 145,015 |
| Fmax, seeds 1 / 2 / 3 (MHz) | 131.61 / 139.12 / 134.92 | 108.19 / 107.47 / 125.93 | 126.58 / 116.52 / 108.68 | 128.73 / 124.02 / 117.25 |

With the level in the block RAM output register, every compare, rank
decode and gather gate is driven from the RAM pins, and the placer puts that
logic where the op copies and the gather bus pull it, up to 88 columns from
the RAM:

    879375c seed 1  routing  2.27  2.99 Net ...slot_cells[4].slot_cell.key_select_... (37,46) -> (59,47)
                    2.69 ns logic, 6.55 ns routing    108.19 MHz  (RAM output to closed_rank)
    bdd3e0a seed 2  routing  3.91  4.63 Net ...slot_cells[5].slot_cell.flags_... (10,46) -> (98,42)
                    1.74 ns logic, 6.84 ns routing    116.52 MHz  (RAM output to key_hit)

The registered purge decode removed the step-to-group path of 879375c seed 2
(107.47 MHz, step through next_picked into the group write register), and
the fabric level register removed the RAM-output paths. At f0ca774 seed 2
misses by 1% on the path from the group write register through the
generation increment into the generation RAM, and seed 3 on the shared key
register, which synthesis keeps once for the four groups, through the rank
compare into a slot's key_hit 50 columns away:

    f0ca774 seed 3  routing  1.51  1.91 Net bank[0].slot_group.key[6] (53,20) -> (65,33)
                    routing  2.19  7.95 Net ...slot_cells[2].slot_cell.key_select_... (87,42) -> (39,42)
                    1.42 ns logic, 7.11 ns routing    117.25 MHz

The engine alone therefore meets 125 MHz on one seed of three, against the
two that the target asks, and is listed as a known issue. Hold and the paths
to the neighbouring units were not checked out of context.
