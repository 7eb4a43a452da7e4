# ============================================================================
# pnr_clock_pins.py
# Routed clock delay to every register clock pin
# ============================================================================

# Runs inside nextpnr-ecp5 (--run) on a routed design. The delays are the
# placer's own routed net delays, so the hold check uses the same clock model
# as nextpnr's timing analysis.
import json
import os

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "SCLK"}

output = os.environ["CLOCK_PINS_OUT"]
cells = {}

for cell_name, cell in ctx.cells:
    clocks = {}
    for port_name, port in cell.ports:
        if port_name in CLOCK_PORTS and port.net is not None:
            clocks[port_name] = [port.net.name, None]
    if clocks:
        cells[cell_name] = {"type": cell.type, "bel": cell.bel, "clocks": clocks}

# Delay of each clock net to each of its clock pins
unrouted = 0
for net_name in sorted({net for entry in cells.values() for net, _ in entry["clocks"].values()}):
    net = ctx.nets[net_name]
    for user in net.users:
        entry = cells.get(user.cell.name)
        if entry is None or user.port not in entry["clocks"]:
            continue
        entry["clocks"][user.port][1] = ctx.getNetinfoRouteDelay(net, user)

for entry in cells.values():
    for pin in entry["clocks"].values():
        if pin[1] is None:
            unrouted += 1

with open(output, "w") as handle:
    json.dump({"unit": "ps", "unresolved": unrouted, "cells": cells}, handle)
print(f"pnr_clock_pins: {len(cells)} clocked cells, {unrouted} pins without a delay")
