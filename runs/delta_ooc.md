# Delta Unit, Out-of-Context Timing

## 1 Run

The delta unit (`delta_unit`) was synthesized and placed and routed alone with `flow/ooc.sh delta_unit 125 build/ooc_final "1 2 3"` on commit 1f79646. The script runs `synth_ecp5` with `-D CDA_SYNTH` and then nextpnr-ecp5 0.11 on seeds 1, 2 and 3 side by side, with `--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 125`. In this mode the clock is ideal and the ports are unplaced, so only the unit's internal register-to-register paths are timed. The target is 125 MHz, a third above the 93.75 MHz engine clock.

## 2 Result

The rebuilt unit meets 125 MHz on all three seeds. The previous unit, with its rings of 22 deltas per instrument, is given beside it from the same script on commit deb2c68 (`build/ooc_old`).

| Figure | Previous unit (deb2c68) | Rebuilt unit (1f79646) |
|---|---|---|
| Seed 1 | 144.13 MHz | 135.85 MHz |
| Seed 2 | 143.06 MHz | 128.42 MHz |
| Seed 3 | 137.80 MHz | 134.03 MHz |
| DP16KD | 50 | 15 |
| LUT4 | 4,112 | 5,372 |
| TRELLIS_FF | 3,921 | 5,711 |
| TRELLIS_DPR16X4 | 0 | 58 |

The 15 block RAMs are the two live queues and the two refresh queues (three each), the instrument state, its copy for the ports and the two request lists. `make synth` of the whole design on the same tree reports 168 DP16KD, within the 172 that the architecture allows before the later change.

The worst path of each seed now runs from a register of the port service into the enables of its live slots, and is mostly routing:

```
seed 1  lookup_data -> service.slot[0] DI        2.10 ns logic, 5.26 ns routing   135.85 MHz
seed 2  service.refresh_half -> slot[0] CE       1.65 ns logic, 6.13 ns routing   128.42 MHz
seed 3  service.live_take -> slot[0] CE          1.65 ns logic, 5.81 ns routing   134.03 MHz
```

## 3 Causes and fixes

The first complete version (6ca6605) reached 93.56, 90.00 and 86.07 MHz. On every seed the worst path found the end of a refresh by reading the head's queue position from distributed RAM, adding one and comparing it with the committed tail, and then fed the service choice, the live pop and the slot class registers (10.7 ns). The last entry of a pair now carries its own flag, and the slots were changed to shift registers with the oldest entry in slot 0, so the choice reads slot 0 with no multiplexer.

The next limits were the same choice reached from the publish FIFO level and the handshake (381db04 fixed it by registering the room for the next cycle and choosing only into an empty output register), the refresh start room taken from the event FIFO's pointers (registered in 1d878b1), and in the execute stage the four-way bypass feeding the queue decision and the free-count adder. In 95db014 the three older writes are bypassed in the prepare stage and only the write just ahead in the execute stage, a two-way select. In 80c3f69 a chosen entry leaves its slot in the next cycle under a registered enable, and the free count is updated in the write stage while the room test subtracts the allocation of the action just ahead. The intermediate results are given in the following table, each from `flow/ooc.sh` with three seeds on the commit named.

| Commit | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 6ca6605 | 93.56 | 90.00 | 86.07 | refresh end compare into the slot classes |
| d33bfd4 | 100.48 | 90.80 | 98.32 | FIFO level and handshake into the slot enables |
| 381db04 | 110.11 | 112.13 | 113.37 | start room into the slot shift, bypass into the free count |
| 1d878b1 | 109.93 | 109.47 | 115.51 | bypass and queue decision into the allocation |
| 95db014 | 124.25 | 122.99 | 113.29 | service choice into the slot enables |
| 80c3f69 | 135.85 | 128.42 | 134.03 | routing into the slot enables |

## 4 Not covered

The run times the unit alone with an ideal clock. Hold time, the paths to the engines, the merge, venue control and the publish ports, and the unit's placement beside the rest of the design were not checked, because the whole device has not been placed and routed with the rebuilt unit. The LUT count is 34% above the 4,000 of the requirements' estimate. It rose from 3,191 in the first version, mostly with the slot shift registers, which replaced distributed RAM, and the prepare-stage bypass.

## 5 Refresh start and port move

The unit was changed so that a refresh counts as started at the handshake of its first delta with the publish FIFO, and so that a port move releases the new port only once the old port's framer has read the CLEAR pair (specification, sections 7.3 and 7.5). The first version of the change reached 107.18, 128.85 and 107.96 MHz, because the move tracker had been added to the refresh choice. Moving it out of the choice, with a start event FIFO of eight, did not recover the margin, so four more paths were taken out of the port's slot logic and the execute stage. The clearing of stale send classes now uses a registered copy of the refresh start, the move room no longer depends on the move made in the same cycle, the start instrument is taken from the output register, and the output register loads whenever it is empty so that the choice no longer drives its enables. The figures below come from `flow/ooc.sh delta_unit 125 build/ooc_delta "1 2 3"` on each commit named, with nextpnr-ecp5 0.11.1. The starting point fc27cab was run again and gave its recorded figures exactly.

| Commit | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| fc27cab | 135.85 | 128.42 | 134.03 | as in section 2 |
| 14693b3 | 107.18 | 128.85 | 107.96 | move tracker in the refresh choice |
| da9b239 | 104.06 | 116.05 | 117.36 | refresh start into the slot classes |
| 6e98474 | 121.49 | 122.06 | 128.55 | live head into the slot enables, move into move_room |
| 9ef27c6 | 116.75 | 122.03 | 123.59 | slot enables, request list fetch, lookup compare |
| 1affb74 | 125.66 | 124.98 | 123.89 | output register enables, lookup compare |
| e43d2d2 | 128.32 | 137.51 | 126.26 | routing into slot 2, the lookup RAM and out_valid |

The final commit meets 125 MHz on all three seeds with 15 DP16KD, 5,413 LUT4, 5,763 TRELLIS_FF and 58 TRELLIS_DPR16X4. A trial that compared the returned skip once, with the asking delta's position carried beside its tag, cost 134 more LUT4 for the position mux and gave 115.83, 125.55 and 114.52 MHz, so it was dropped. As before, hold time and the paths to the rest of the design were not checked, and `make synth` of the whole design was not run on this change.
