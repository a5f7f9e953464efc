#!/usr/bin/env python3

import json
import sys


def fail(text):
    print(f"mutant_proof_merge: {text}", file=sys.stderr)
    sys.exit(1)


def binary(value):
    return format(value, "032b")


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    if len(netlist["modules"]) != 1:
        fail(f"{path} is not flat")
    return next(iter(netlist["modules"].values()))


def flop_names(module):
    public = {}
    for net_name in sorted(module["netnames"]):
        if net_name.startswith("$"):
            continue
        for index, bit in enumerate(module["netnames"][net_name]["bits"]):
            if isinstance(bit, int):
                public.setdefault(bit, []).append((net_name, index))
    names = {}
    for cell in module["cells"].values():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        for bit in cell["connections"]["Q"]:
            if bit in public:
                names[bit] = public[bit]
    return names


def main():
    if len(sys.argv) != 5:
        fail("usage: mutant_proof_merge.py GOLD.json GATE.json DIFFER_LIST OUT.json")
    gold_path, gate_path, differ_path, target = sys.argv[1:]
    gold = load(gold_path)
    gate = load(gate_path)
    differ = set()
    if differ_path != "-":
        with open(differ_path) as handle:
            differ = {line.split("#")[0].strip() for line in handle} - {""}

    if {name: port["direction"] for name, port in gold["ports"].items()} != \
       {name: port["direction"] for name, port in gate["ports"].items()}:
        fail("gold and gate have different ports")
    for name in differ:
        if name in gold["ports"]:
            fail(f"{name} is a port and is always compared")

    # GATE BITS
    # Gate bits are moved above the gold ones, and gate inputs become the gold inputs of the same name.
    offset = 2 + max(bit for net in gold["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    offset = max(offset, 2 + max(bit for port in gold["ports"].values() for bit in port["bits"]
                                 if isinstance(bit, int)))
    gate_to = {}
    for name, port in gate["ports"].items():
        if port["direction"] == "input":
            for gold_bit, gate_bit in zip(gold["ports"][name]["bits"], port["bits"]):
                gate_to[gate_bit] = gold_bit

    def moved(bit):
        if not isinstance(bit, int):
            return bit
        return gate_to.get(bit, bit + offset)

    # FLOP MERGES
    # A gate flop bit is merged with the gold flop bit of the same name: gate logic reads the gold bit, and
    # an output compares the two. While every compare output stays 0 the merged miter steps exactly like
    # the two designs side by side, so a proof that they all stay 0 proves the merges too. Flops that may
    # differ are left apart and not compared.
    gold_names = flop_names(gold)
    gate_names = flop_names(gate)
    gold_by_name = {keys[0]: bit for bit, keys in gold_names.items()}
    merged = {}
    kept_apart = set()
    for bit, keys in gate_names.items():
        if any(name in differ for name, _ in keys):
            kept_apart.add(keys[0][0])
            continue
        if keys[0] in gold_by_name:
            merged[bit] = gold_by_name[keys[0]]
    missing = differ - {name for keys in gold_names.values() for name, _ in keys}
    if missing:
        fail(f"no flop carries {', '.join(sorted(missing))}")

    # JOINED NETLIST
    cells = dict(gold["cells"])
    compares = {}
    next_bit = 2 * offset + 2 + max(bit for net in gate["netnames"].values() for bit in net["bits"]
                                    if isinstance(bit, int))
    for cell_name, cell in gate["cells"].items():
        copy = json.loads(json.dumps(cell))
        for port, bits in copy["connections"].items():
            is_output = copy["port_directions"][port] == "output"
            new_bits = []
            for bit in bits:
                if isinstance(bit, int) and bit in merged and not is_output:
                    new_bits.append(merged[bit])
                else:
                    new_bits.append(moved(bit))
            copy["connections"][port] = new_bits
        cells["gate." + cell_name] = copy

    def compare(name, gold_bit, gate_bit):
        nonlocal next_bit
        differ_bit = next_bit
        next_bit += 1
        cells[f"$proof_compare_{differ_bit}"] = {
            "hide_name": 1, "type": "$xor",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [gold_bit], "B": [gate_bit], "Y": [differ_bit]},
        }
        compares.setdefault(name, []).append(differ_bit)

    for gate_bit, gold_bit in sorted(merged.items()):
        compare("flop." + gate_names[gate_bit][0][0], gold_bit, moved(gate_bit))
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            for gold_bit, gate_bit in zip(port["bits"], gate["ports"][name]["bits"]):
                compare("port." + name, gold_bit, moved(gate_bit))

    # PORTS
    ports = {name: port for name, port in gold["ports"].items() if port["direction"] == "input"}
    for name, bits in sorted(compares.items()):
        any_bit = bits[0]
        if len(bits) > 1:
            any_bit = next_bit
            next_bit += 1
            cells[f"$proof_any_{any_bit}"] = {
                "hide_name": 1, "type": "$reduce_or",
                "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(bits)), "Y_WIDTH": binary(1)},
                "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": bits, "Y": [any_bit]},
            }
        ports["proof_" + name] = {"direction": "output", "bits": [any_bit]}

    netnames = dict(gold["netnames"])
    for net_name, net in gate["netnames"].items():
        if not net_name.startswith("$"):
            netnames["gate." + net_name] = {"hide_name": 0, "bits": [moved(bit) for bit in net["bits"]],
                                             "attributes": {}}
    miter = {"attributes": {"top": binary(1)}, "ports": ports, "cells": cells, "netnames": netnames}
    with open(target, "w") as handle:
        json.dump({"creator": "mutant_proof_merge.py", "modules": {"miter": miter}}, handle)
    print(f"mutant_proof_merge: {len(merged)} flop bits merged, flops kept apart: "
          f"{', '.join(sorted(kept_apart)) or 'none'}; {len(compares)} compare outputs")


if __name__ == "__main__":
    main()
