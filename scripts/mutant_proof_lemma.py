#!/usr/bin/env python3

import json
import sys


def fail(text):
    print(f"mutant_proof_lemma: {text}", file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, "032b")


def load_flat(path):
    with open(path) as handle:
        netlist = json.load(handle)
    if len(netlist["modules"]) != 1:
        fail(f"{path} is not flat")
    return next(iter(netlist["modules"].items()))


def main():
    if len(sys.argv) != 7:
        fail("usage: mutant_proof_lemma.py DESIGN.json CHECKER.json CHECKER_MODULE CLOCK prove|assume OUT.json")
    design_path, checker_path, checker_name, clock_port, mode, target = sys.argv[1:]
    if mode not in ("prove", "assume"):
        fail(f"unknown mode {mode}")
    design_name, design = load_flat(design_path)
    with open(checker_path) as handle:
        checker = json.load(handle)["modules"].get(checker_name)
    if checker is None:
        fail(f"{checker_path} has no module {checker_name}")

    clock = design["ports"].get(clock_port, {}).get("bits", [])
    if len(clock) != 1:
        fail(f"{clock_port} is not a one-bit port of {design_name}")

    # ONE CLOCK
    # Every flop must step on the proof's clock, so that one AIGER step is one edge of it.
    for cell_name, cell in design["cells"].items():
        if "latch" in cell["type"].lower():
            fail(f"latch {cell_name} is left in the model")
        clock_pin = cell["connections"].get("CLK")
        if clock_pin is not None and clock_pin != clock:
            fail(f"flop {cell_name} is not on {clock_port}")

    # CHECKER INPUTS
    # Each input names the design signal it reads in its "from" attribute.
    next_bit = 2 + max(bit for net in design["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    connections = {}
    directions = {}
    for port_name, port in checker["ports"].items():
        directions[port_name] = port["direction"]
        if port["direction"] == "input":
            source = checker["netnames"][port_name]["attributes"].get("from")
            if source is None:
                fail(f"checker input {port_name} has no from attribute")
            if source.endswith("[*]"):
                # the words of a memory, word 0 in the lowest bits
                words = []
                while f"{source[:-3]}[{len(words)}]" in design["netnames"]:
                    words.append(design["netnames"][f"{source[:-3]}[{len(words)}]"]["bits"])
                bits = [bit for word in words for bit in word]
            elif source in design["netnames"]:
                bits = design["netnames"][source]["bits"]
            else:
                fail(f"{design_name} has no signal {source} for checker input {port_name}")
            if len(bits) != len(port["bits"]):
                fail(f"{source} has {len(bits)} bits, checker input {port_name} {len(port['bits'])}")
            connections[port_name] = bits
        else:
            connections[port_name] = list(range(next_bit, next_bit + len(port["bits"])))
            next_bit += len(port["bits"])
    design["cells"]["proof_checker"] = {
        "hide_name": 0, "type": checker_name, "parameters": {}, "attributes": {},
        "port_directions": directions, "connections": connections,
    }

    # FOLDED ASSUMPTION
    # A failure counts only while the assumption has held in every cycle so far, this one included.
    if mode == "prove":
        watched = connections.get("fail")
        if watched is None:
            fail("a checker to prove needs an output fail")
        assumption = connections.get("assumption", ["1"])
    else:
        if "holds" not in connections:
            fail("a checker to assume needs an output holds")
        assumption = connections["holds"]
        watched = [bit for port in design["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    gated = list(range(next_bit, next_bit + len(watched)))
    next_bit += len(watched)
    design["cells"]["proof_fold"] = {
        "hide_name": 0, "type": "proof_fold", "parameters": {"WIDTH": binary(len(watched))}, "attributes": {},
        "port_directions": {"clk": "input", "assumption": "input", "fail": "input", "bad": "output"},
        "connections": {"clk": clock, "assumption": assumption, "fail": watched, "bad": gated},
    }

    # PORTS
    # The design's outputs are no longer compared or checked on their own: only the folded bits are.
    ports = {name: port for name, port in design["ports"].items() if port["direction"] == "input"}
    if mode == "prove":
        for index, bit in enumerate(gated):
            ports[f"proof_lemma_{index}"] = {"direction": "output", "bits": [bit]}
    else:
        position = 0
        for name, port in design["ports"].items():
            if port["direction"] == "output":
                ports[name] = {"direction": "output", "bits": gated[position:position + len(port["bits"])]}
                position += len(port["bits"])
    design["ports"] = ports
    with open(target, "w") as handle:
        json.dump({"creator": "mutant_proof_lemma.py", "modules": {design_name: design}}, handle)
    print(f"mutant_proof_lemma: {checker_name} joined to {design_name} ({mode}), {len(watched)} bits folded")


if __name__ == "__main__":
    main()
