#!/usr/bin/env python3
# ============================================================================
# boundary.py
# Register and logic-depth check at the port boundary
# ============================================================================

import json
import sys

CLOCKS_AND_RESETS = {"rx_clk", "rx_rst", "clk_eng", "rst_eng"}
REGISTERS = {"TRELLIS_FF", "DP16KD", "PDPW16KD"}
MAX_INPUT_LEVELS = 2


# A LUT4 or the first CCU2C of a chain is a level. PFUMX and L6MUX21 only
# widen the LUT in front of them, and a carry into CIN stays in its chain.
def level_step(kind, pin):
    if kind == "LUT4":
        return 1
    if kind == "CCU2C" and pin != "CIN":
        return 1
    return 0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: boundary.py NETLIST_JSON [TOP]")
    top = sys.argv[2] if len(sys.argv) == 3 else "feed_port"
    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"].get(top)
    if module is None:
        sys.exit(f"boundary.py: no module {top} in {sys.argv[1]}")

    # Drivers, loads and outputs of every cell
    drivers = {}
    sinks = {}
    cell_outputs = {}
    for name, cell in module["cells"].items():
        cell_outputs[name] = []
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][pin] == "output":
                    drivers[bit] = cell["type"]
                    cell_outputs[name].append(bit)
                else:
                    sinks.setdefault(bit, []).append((name, cell["type"], pin))

    faults = []

    # Outputs straight from flip-flops
    for port, info in module["ports"].items():
        if info["direction"] != "output":
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            kind = drivers.get(bit, "no cell")
            if kind != "TRELLIS_FF":
                faults.append(f"output {port}[{index}] is driven by {kind}")

    # Inputs into registers within MAX_INPUT_LEVELS
    for port, info in module["ports"].items():
        if info["direction"] != "input" or port in CLOCKS_AND_RESETS:
            continue
        for index, bit in enumerate(info["bits"]):
            depth = {}
            frontier = [(bit, 0)]
            deepest = None
            while frontier and deepest is None:
                net, level = frontier.pop()
                for name, kind, pin in sinks.get(net, []):
                    if kind in REGISTERS:
                        continue
                    reached = level + level_step(kind, pin)
                    if depth.get(name, -1) >= reached:
                        continue
                    depth[name] = reached
                    if reached > MAX_INPUT_LEVELS:
                        deepest = name
                        break
                    frontier.extend((output, reached) for output in cell_outputs[name])
            if deepest is not None:
                faults.append(f"input {port}[{index}] passes more than {MAX_INPUT_LEVELS} "
                              f"levels, for example {deepest}")

    for fault in faults:
        print(f"boundary: {fault}")
    if faults:
        sys.exit(f"boundary.py: {len(faults)} faults at the boundary of {top}")
    print(f"boundary: {top} outputs registered, inputs within {MAX_INPUT_LEVELS} levels")


if __name__ == "__main__":
    main()
