#!/usr/bin/env python3

import json
import sys


def fail(text):
    print(f"mutant_proof_gates: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: mutant_proof_gates.py IN.json OUT.json CLOCK_PORT")
    source, target, clock_port = sys.argv[1:]
    with open(source) as handle:
        netlist = json.load(handle)
    if len(netlist["modules"]) != 1:
        fail("the netlist must be flat")
    (name, module), = netlist["modules"].items()
    cells = module["cells"]
    clock = module["ports"][clock_port]["bits"]
    if len(clock) != 1:
        fail(f"{clock_port} is not one bit")
    clock = clock[0]

    # GATE LATCHES
    # A gate latch is open while the clock is low, so at the rising edge it holds the enable of the cycle
    # that ends there. A flop on the gated clock is then a flop on the clock that loads with that enable.
    enable_of = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "$dlatch":
            continue
        pins = cell["connections"]
        if pins["EN"] != [clock] or int(cell["parameters"]["EN_POLARITY"], 2) != 0 or len(pins["D"]) != 1:
            fail(f"latch {cell_name} is not a clock gate latch open while {clock_port} is low")
        enable_of[pins["Q"][0]] = pins["D"][0]
        del cells[cell_name]

    # GATED CLOCKS
    gated = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "$and":
            continue
        pins = cell["connections"]
        inputs = pins["A"] + pins["B"]
        if len(inputs) != 2 or clock not in inputs:
            continue
        other = inputs[1] if inputs[0] == clock else inputs[0]
        if other in enable_of:
            gated[pins["Y"][0]] = enable_of[other]
            del cells[cell_name]
    if len(gated) != len(enable_of):
        fail(f"{len(enable_of)} gate latches but {len(gated)} gated clocks")

    # FLOPS ON GATED CLOCKS
    moved = 0
    for cell_name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "$dff":
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"flop {cell_name} is on a falling edge")
            if pins["CLK"] != [clock]:
                if len(pins["CLK"]) != 1 or pins["CLK"][0] not in gated:
                    fail(f"flop {cell_name} is on a clock other than {clock_port} and its gates")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [gated[pins["CLK"][0]]]
                pins["CLK"] = [clock]
                moved += 1
        elif any(word in kind for word in ("ff", "latch", "mem", "$sr")):
            fail(f"cell {cell_name} is a {kind}, which this script does not handle")
        for port, bits in pins.items():
            if any(bit in enable_of for bit in bits) or (port != "EN" and any(bit in gated for bit in bits)):
                fail(f"cell {cell_name} uses a gated clock or a gate latch other than as a flop clock")
    for port_name, port in module["ports"].items():
        if any(bit in gated or bit in enable_of for bit in port["bits"]):
            fail(f"port {port_name} carries a gated clock")

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print(f"mutant_proof_gates: {name}: {len(gated)} gates, {moved} flops moved to {clock_port} with an enable")


if __name__ == "__main__":
    main()
