#!/usr/bin/env python3
# ============================================================================
# check_pll.py
# PLL settings of a synthesized netlist against the clock plan
# ============================================================================

import argparse
import json
import sys

# Clock plan, section 2: reference, VCO and outputs
REFERENCE_MHZ = 25.0
VCO_RANGE_MHZ = (400.0, 800.0)
FEEDBACK      = "CLKOP"

# Output, clock, frequency in MHz, phase against CLKOP in degrees
OUTPUTS = [
    ("CLKOP",  "clk_tx",   125.0,  0.0),
    ("CLKOS",  "clk_eng",  93.75,  None),
    ("CLKOS2", "clk_sram", 125.0,  0.0),
    ("CLKOS3", "clk_tx90", 125.0,  90.0),
]


def fail(message):
    print(f"check_pll: {message}")
    sys.exit(1)


def integer(parameters, name):
    value = parameters.get(name)
    if value is None:
        fail(f"parameter {name} missing")
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    if isinstance(value, str) and value.strip().isdigit():
        return int(value.strip())
    fail(f"parameter {name} unparsed: {value!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    plls = [(module, name, cell) for module, body in netlist.get("modules", {}).items()
            for name, cell in body.get("cells", {}).items() if cell.get("type") == "EHXPLLL"]
    if len(plls) != 1:
        fail(f"{len(plls)} EHXPLLL cells, expected 1")
    module, name, cell = plls[0]
    parameters = cell.get("parameters", {})
    attributes = cell.get("attributes", {})

    # Feedback and VCO
    if parameters.get("FEEDBK_PATH") != FEEDBACK:
        fail(f"{name}: feedback {parameters.get('FEEDBK_PATH')!r}, expected {FEEDBACK}")
    connections = cell.get("connections", {})
    if connections.get("CLKFB") != connections.get("CLKOP"):
        fail(f"{name}: CLKFB is not driven by CLKOP")

    input_divider    = integer(parameters, "CLKI_DIV")
    feedback_divider = integer(parameters, "CLKFB_DIV")
    op_divider       = integer(parameters, "CLKOP_DIV")
    if min(input_divider, feedback_divider, op_divider) < 1:
        fail(f"{name}: a divider below 1")
    vco = REFERENCE_MHZ / input_divider * feedback_divider * op_divider
    if not VCO_RANGE_MHZ[0] <= vco <= VCO_RANGE_MHZ[1]:
        fail(f"{name}: VCO {vco:g} MHz outside {VCO_RANGE_MHZ[0]:g} to {VCO_RANGE_MHZ[1]:g}")
    print(f"check_pll: {name} in {module}, VCO {vco:g} MHz")

    # Outputs, frequency and phase in eighths of a VCO period
    failures = 0
    op_steps = 8 * integer(parameters, "CLKOP_CPHASE") + integer(parameters, "CLKOP_FPHASE")
    for output, clock, expected, phase in OUTPUTS:
        if parameters.get(f"{output}_ENABLE") != "ENABLED":
            print(f"  {output}: not enabled")
            failures += 1
            continue
        divider = integer(parameters, f"{output}_DIV")
        frequency = vco / divider
        steps = 8 * integer(parameters, f"{output}_CPHASE") + integer(parameters, f"{output}_FPHASE")
        degrees = (steps - op_steps) * 360.0 / (8 * divider)
        stated = attributes.get(f"FREQUENCY_PIN_{output}")
        verdict = "ok"
        if abs(frequency - expected) > 1e-6:
            verdict = f"FAIL, plan {expected:g} MHz"
        elif stated is None:
            verdict = "FAIL, no FREQUENCY_PIN attribute"
        elif abs(float(stated) - frequency) > 1e-6:
            verdict = f"FAIL, attribute says {stated} MHz"
        elif phase is not None and abs(degrees - phase) > 1e-6:
            verdict = f"FAIL, plan {phase:g} degrees"
        if verdict != "ok":
            failures += 1
        print(f"  {output:6s} {clock:8s} divider {divider:3d}  {frequency:8.3f} MHz  "
              f"{degrees:7.2f} degrees  {verdict}")

    stated_input = attributes.get("FREQUENCY_PIN_CLKI")
    if stated_input is None or abs(float(stated_input) - REFERENCE_MHZ) > 1e-6:
        print(f"  CLKI attribute {stated_input!r}, plan {REFERENCE_MHZ:g} MHz  FAIL")
        failures += 1

    if failures:
        fail(f"{failures} PLL settings differ from the clock plan")
    print("check_pll: PLL matches the clock plan")


if __name__ == "__main__":
    main()
