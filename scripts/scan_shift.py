#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 17
TESTBENCH = "tests/scan/scan_shift_tb.v"
SRAM_MODELS = ["tb/fakeram_256x64.v", "tb/fakeram_32x46.v"]
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Cycles of known pattern after the longest chain: alternating, a walking one, a walking zero, then sparse
# random ones that differ between chains, so that a crossed or shortened chain cannot line up with its own
# input. Sparse bits keep the logic behind the flops quiet, which sets the simulation's speed.
ALTERNATING = "01" * 32
WALKING_ONE = "1" + "0" * 63
WALKING_ZERO = "0" + "1" * 63
RANDOM_BITS = 256
RANDOM_ONES = 1 / 16
MARGIN = len(ALTERNATING) + len(WALKING_ONE) + len(WALKING_ZERO) + RANDOM_BITS


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        cells[name] = (cell, pins)
    return inputs, aliases, cells


def output_pins(model_texts):
    outputs = {}
    for text in model_texts:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.M | re.S):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in names.split(","))
            outputs[name] = pins
    return outputs


# Each scan output traced back through repeaters and scan inputs: (flops, inverters, source, problem).
def trace_chains(inputs, aliases, cells, outputs):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in outputs.get(cell, ()):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        seen = set()
        problem = ""
        while True:
            if net in inputs:
                break
            if net not in drivers and net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = cells[name]
            if cell.startswith("SDF") and pin == "QN":
                if name in seen:
                    problem = f"loop through {name}"
                    break
                seen.add(name)
                flops.append(name)
                net = pins.get("SI", "")
            elif REPEATER.match(cell):
                inverters += bool(INVERTER.match(cell))
                net = pins.get("A", "")
            else:
                problem = f"net {net} comes from {cell} {name}"
                break
        if not problem and net != f"scan_in[{chain}]":
            problem = f"starts from {net}"
        chains.append((flops, inverters, net, problem))
    return chains


# MODELS
# The kit's models, with a 10 ps clock-to-output on every flop and latch, so that flops behind clock gates and
# tree buffers take the old value of their scan input; the other threshold voltages are renamed copies.
def write_models(work, netlist_cells):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    texts = []
    for name in KIT_MODELS:
        path = os.path.join(kit, name)
        if not os.path.exists(path):
            fail(f"no cell model {path}")
        text = open(path).read()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        texts.append(text)
    regular = "\n".join(texts)
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in netlist_cells if "_ASAP7_75t_" in cell})
    files = []
    for flavour in flavours:
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as out:
            out.write(regular if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", regular))
        files.append(path)
    return files, [regular]


def patterns(length, chains):
    result = []
    for chain in range(chains):
        generator = random.Random(chain)
        tail = "".join("1" if generator.random() < RANDOM_ONES else "0" for _ in range(length))
        result.append((ALTERNATING + WALKING_ONE + WALKING_ZERO + tail)[:length])
    return result


def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


# Delays d and inversions p for which every bit read at or after cycle d-1 is the input of cycle k-d+1.
def alignments(observed, sent, minimum):
    found = []
    inverted = complement(sent)
    for delay in range(1, len(observed) - minimum + 2):
        window = observed[delay - 1:]
        if window == sent[:len(window)]:
            found.append((delay, 0))
        if window == inverted[:len(window)]:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and simulation each")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # STRUCTURE
    inputs, aliases, cells = read_netlist(arguments.netlist)
    scan_flops = sorted(name for name, (cell, _) in cells.items() if cell.startswith("SDF"))
    if not scan_flops:
        fail(f"no scan flop in {arguments.netlist}")
    model_files, model_texts = write_models(arguments.work, {cell for cell, _ in cells.values()})
    outputs = output_pins(model_texts)
    for flavour_file in model_files:
        flavour = flavour_file.rsplit("_", 1)[1][:-2]
        for name, pins in list(outputs.items()):
            outputs[re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)] = pins
    for path in SRAM_MODELS:
        outputs.update(output_pins([open(path).read()]))
    traced = trace_chains(inputs, aliases, cells, outputs)
    longest = max([len(flops) for flops, _, _, _ in traced] + [len(scan_flops) // (CHAINS - 1) + 1])
    cycles = longest + MARGIN
    sent = patterns(cycles, CHAINS)

    # SIMULATION
    pattern_path = os.path.join(arguments.work, "patterns.mem")
    with open(pattern_path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2005", "-o", simulation, "-s", "scan_shift_tb", TESTBENCH,
                       arguments.netlist] + SRAM_MODELS + model_files
    run_command = ["vvp", "-n", simulation, f"+patterns={pattern_path}", f"+cycles={cycles}"]
    for name, command in (("compile", compile_command), ("simulation", run_command)):
        log = os.path.join(arguments.work, f"{name}.log")
        try:
            with open(log, "w") as out:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{name} ran past {arguments.timeout} s")
        if result.returncode:
            fail(f"{name} exited with {result.returncode}, see {log}")
    lines = open(os.path.join(arguments.work, "simulation.log")).read().splitlines()
    observed_lines = [line.split()[1] for line in lines if line.startswith("OUT ")]
    if "SCAN DONE" not in lines or len(observed_lines) != cycles:
        fail(f"simulation gave {len(observed_lines)} of {cycles} cycles")

    # CHECK
    problems = []
    total = 0
    for chain in range(CHAINS):
        flops, inverters, source, problem = traced[chain]
        observed = "".join(line[CHAINS - 1 - chain] for line in observed_lines)
        found = alignments(observed, sent[chain], MARGIN)
        expected = (len(flops), (len(flops) + inverters) % 2)
        if problem:
            problems.append(f"chain {chain} as traced in the netlist: {problem}")
        if len(found) != 1:
            others = [f"scan_in[{other}] after {delay} cycles"
                      for other in range(CHAINS) if other != chain
                      for delay, _ in alignments(observed, sent[other], MARGIN)]
            flushed = observed[longest:]
            unknown = flushed.count("x") + flushed.count("z")
            text = f"scan_out[{chain}] returns scan_in[{chain}] at {len(found)} alignments"
            text += f"; it follows {', '.join(others)}" if others else ""
            text += f"; {unknown} of its bits after cycle {longest} unknown" if unknown else ""
            problems.append(text)
            continue
        delay, inversion = found[0]
        total += delay
        state = "inverted" if inversion else "true"
        print(f"chain {chain:2}: {len(flops):5} flops traced, returned after {delay:5} cycles, {state}")
        if (delay, inversion) != expected:
            problems.append(f"scan_out[{chain}] returns after {delay} cycles {state}, wanted {expected[0]} "
                            f"cycles {'inverted' if expected[1] else 'true'}")
    if not problems and total != len(scan_flops):
        problems.append(f"chains hold {total} flops of the netlist's {len(scan_flops)}")
    for problem in problems:
        print(f"SCAN SHIFT FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {total} scan flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
