# Netlist Smoke Test

## 1 Testbench

`make tb-netlist` runs the top-level testbench on the synthesized netlist.
`tb/top/netlist.sh` reads `build/synth/cda_top.json` as `make synth` wrote
it, and yosys writes it out as Verilog (`write_verilog -noattr -norename`)
under the module name `cda_top_gates`. The json of synthesis is simulated
rather than the packed design. Packing groups the same LUT and flip-flop
cells into slices without changing their logic, and the slice cells have no
simulation model.

The netlist is built with these models:

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | installed yosys, `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, read where they lie |
| TRELLIS_IO | `tb/netlist/ecp5_library.sv`, because Verilator cannot build the installed one on a pad |
| PDPW16KD, DP16KD | `tb/netlist/ecp5_ebr.sv` (the installed files have black boxes only) |
| EHXPLLL, IDDRX1F, ODDRX1F, DELAYG | `tb/netlist/ecp5_clock_io.sv` |

The script stops if any block RAM has initial contents, which the models do
not load. Verilator stops on any cell type without a model.

The testbench reaches into the design for its probes: the merge trace of
every op with its record sequence number, the sequence number of every delta
written to a publish FIFO, handshakes at the FIFOs and crossings, the domain
resets and venue states. Synthesis removes the trace registers, which drive
no output, and many other probed nets keep no name in the json (for example
`rec_valid`, `pub_valid` and the FIFO's `write_ready`), so these probes
cannot be read from the netlist. In netlist mode tb_top therefore runs an RTL copy of cda_top beside
the netlist. Both get the same inputs, the netlist drives every pin that the
pin models see, and the probes read the RTL copy. The SRAM, bridge and MDIO
models answer the netlist's pins, and the RTL copy's buses carry the same
answers.

Every output of the netlist is compared with the RTL copy's output once a
nanosecond (377 ps into it, where no PLL clock has an edge), from 10 us after
the board reset and PLL lock onwards. The PLL model puts every edge on the
same picosecond as the RTL model of cda_pll, so the two designs run in
lockstep. The forced host reset and loss of lock are applied to both: in the
netlist the force goes on the output pin of the driving cell, which
`tb/netlist/netlist_forces.py` finds in the json.

The checks of RTL simulation run unchanged. They apply to the netlist as
follows.

| Check | On the netlist |
|---|---|
| Publish frames, FCS, wire deltas against the deltas written to the FIFO, book rebuild and conflation against the reference model | yes, on the netlist's publish pins |
| SRAM setup and hold, SRAM contents against the model, purge words read | yes, on the netlist's SRAM pins |
| Bridge protocol, register reads, MDIO timing, idle pins, TXC, phy_reset_n | yes, on the netlist's pins |
| Every output equal to the RTL copy's (the SRAM address only while selected) | yes, netlist mode only |
| Merge order, adjusted fields, fairness, record sequence | read from the RTL copy; the netlist is held to it by the pin comparison |
| Crossing refusals, first cycle after each reset, request and delta counts | read from the RTL copy, as above |

## 2 Runs

Synthesis was `make synth` on the RTL of commit 2339c71, which this branch
leaves unchanged (40,459 LUT4, 48,224 TRELLIS_FF, 128 PDPW16KD, 40 DP16KD,
1 EHXPLLL). The scenarios ran with the plusargs of RTL simulation
(`+verilator+rand+reset+2 +verilator+seed+7`), tb_basic and tb_purge side by
side. Two runs are recorded in the following table, the first on the
testbench of commit 1e07b08 and the second on 85b4baa.

| Run | Scenario | Result | Simulated | Wall |
|---|---|---|---|---|
| RTL, 85b4baa | tb_basic | pass | 3,187 us | 66 s |
| RTL, 85b4baa | tb_purge | pass | 3,760 us | 75 s |
| netlist, 1e07b08 | tb_basic | 4 failed checks, all sram_a | 3,187 us | 961 s |
| netlist, 1e07b08 | tb_purge | 4 failed checks, all sram_a | 3,760 us | 1,232 s |
| netlist, 85b4baa | tb_basic | pass, 0 failed checks | 3,187 us | 1,202 s |
| netlist, 85b4baa | tb_purge | pass, 0 failed checks | 3,760 us | 1,468 s |

In the first netlist runs every output matched the RTL copy from 10 us
after reset to 2,099.220 us, where the zero sweep of the SRAM ends. From
there the address pins of deselect cycles differed:

```
FAIL 2099.220 us netlist: sram_a is 0x0, RTL copy 0x348e6 at 2099.220 us
```

On a deselect cycle the controller puts the head request's address on the
pins, and the skid buffer that holds it has no reset. Its flip-flops start
at 0 in the netlist and random in the RTL copy. The address is a don't-care
while the SRAM is not selected, so netlist mode now compares it only while
`sram_ce1_n` is low. Every other check passed, and the summary lines of
both scenarios were identical to RTL simulation, for example for tb_purge:

```
NOTE 3757.841 us SRAM requests written to the FIFO by kind 5072 4 1024, taken 5072 4 1024, purges read in full 1024, purge words read 32768
NOTE 3759.793 us purge of venue 5 (host): first PURGE op 1.8 us and last byte of the last refresh 185.4 us after the fault, 512 sides refreshed, limit 1000 us
NOTE 3759.793 us frames 352, records 5084 (5072 applied, 0 dropped as allowed), SRAM reads 33808 and writes 267216, ops 7124, publish frames 492 and 503, deltas 7593, SRAM words checked 2756, refreshes 1536, replaced 558
```

## 3 Planted fault

In a scratch copy of the json the INIT of the LUT
`engine[0].ladder.new_quantity_LUT4_Z`, one bit of the bid engine's new
level quantity, was inverted (16'hf3c0 to 16'h0c3f), and tb_basic was run
on it beside the two runs of 85b4baa. It failed with 2,161 failed checks
(1,352 s). The first wrong delta left 2,269.5 us into the run, with bit 26
of its quantity set, and the wire check, the conflation check against the
model, the book check and the pin comparison all caught it:

```
FAIL 2269.216 us netlist: pub_txd is 0x2, RTL copy 0x0 at 2269.216 us
FAIL 2269.522 us publish 0: wire delta level bid 0 price 999999 quantity 67109857 map 0x01 differs from the FIFO write level bid 0 price 999999 quantity 993 map 0x01
FAIL 2269.522 us conflation: tag 66562 delta 0: level bid 0 price 999999 quantity 67109857 map 0x01, model level bid 0 price 999999 quantity 993 map 0x01
RESULT tb_basic.txt FAIL, 2161 failed checks, 3186.996 us simulated in 1351.7 s
```

The scratch copy was not committed. The check of `netlist.sh` that stops
on block RAM contents was seen to fail on a copy of the json with one
nonzero INITVAL, after a first version had let it through: with `grep -q`
at the end of a pipe, `pipefail` took the first grep's SIGPIPE as the
pipeline's status. `netlist_forces.py` stops on a json without the forced
nets.

## 4 Time

The times of the build are given in the following table. The machine was
shared, with a load average of 16 to 23 on 15 cores, and the testbench was
built with 4 jobs.

| Step | Time |
|---|---|
| Netlist written by yosys, forces found | 14 to 17 s |
| Verilator, RTL copy and netlist | about 10 min |
| C++ at -O1, file by file | 140 of 206 files in 36 min, one file unfinished after 27 min |
| C++ at -O0, the remaining 66 files | about 14 min, of which the same file alone took 14 min |
| tb_basic and tb_purge, side by side | 16 and 21 min (1e07b08), 20 and 24 min beside the planted run (85b4baa) |

The file that GCC found hard holds one function of about 13,000 lines that
copies the flip-flops' delayed values. The committed script compiles every
file at -O0. A clean build with that setting was not timed, and from the
parts it takes about 40 minutes. Verilator's `--output-split-cfuncs`, which
would cut the function up, was not tried. The netlist simulates 15 to 20
times slower than RTL.

At about an hour the smoke test does not fit CI, which aims at 20 minutes in
all and already synthesizes the design. It is part of `make release`.

## 5 Not checked

Only tb_basic and tb_purge were run on the netlist. The resets of single
domains, stopped clocks and the long runs were not. Outputs are not compared
during the board reset and the first 10 us after it. A difference inside the
netlist that never reaches a pin in these scenarios is not seen, because the
internal probes read the RTL copy. The simulation has no delays: DELAYG
passes its input through and no timing file is read, so the netlist's
timing is judged by place and route alone. GSR and the initial contents of
the block RAMs are not modelled. The ECP5 memory usage guide was not at hand
when the block RAM models were written. Their behaviour was taken from its
descriptions as known and from the installed yosys mapping rules, which were
read, and only the unit test against the behavioural ladder RAM confirms it.
That test does not exercise the X of a same-edge read of a written word, and
no check looks for such a read in the netlist runs. The TRELLIS_IO model
relies on Verilator keeping the first of two definitions of a module.

## 6 Release run

`make tb-netlist JOBS=4` ran in the release (Release 1.0, step 2, commit
2b48d8d) on the netlist that `make synth` made from the RTL of 37124c1, with
the 14-bit stamp and the three-RAM return FIFO. tb_basic and tb_purge passed
with no failed check. The testbench took 2,542 s to build and the two
scenarios 1,137 s, beside four routing runs.
