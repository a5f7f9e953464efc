import re
import sys

raw, start, netlist, target = sys.argv[1:5]
from_ns, to_ns = float(sys.argv[5]), float(sys.argv[6])
scope = ["power_top", "bench", "dut"]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip().lstrip("\\").strip())


# NET RECORDS
scale = {"1fs": 1e-6, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0}
entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def read_nets(path_name):
    unit = None
    records = {}
    path = []
    starts = []
    depth = 0
    with open(path_name) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                unit = stripped.split()[1].rstrip(")")
                if unit not in scale:
                    sys.exit(f"unknown time scale {unit} in {path_name}")
            elif stripped.startswith("(INSTANCE"):
                path.append(stripped.split()[1])
                starts.append(depth)
            elif "(T0 " in stripped and path == scope:
                found = entry.match(stripped)
                if not found:
                    sys.exit(f"unparsed line in {path_name}: {stripped}")
                records[unescape(found.group(1))] = (found.group(1), *(int(found.group(k)) for k in range(3, 8)))
            depth += line.count("(") - line.count(")")
            while starts and depth <= starts[-1]:
                path.pop()
                starts.pop()
    if not records or unit is None:
        sys.exit(f"no nets of {'/'.join(scope)} in {path_name}")
    return unit, records


# NET ACTIVITY OF THE WINDOW
# Verilator counts toggles from $dumpvars on, but gives the duration and the time at 0 from time 0. The
# window's own duration replaces them, and each net's time at 0 is what its other states leave. It also
# counts a toggle at $dumpvars for every net that is 1 then, which a record of the window's first
# picosecond shows, so that toggle is taken off.
unit, records = read_nets(raw)
start_unit, start_records = read_nets(start)
duration = round((to_ns - from_ns) / scale[unit])
nets = {}
escaped = {}
for name, (written, high, floating, unknown, bus, toggles) in records.items():
    low = duration - high - floating - unknown
    if low < 0:
        sys.exit(f"net {name} is at 1 for longer than the window")
    if name not in start_records:
        sys.exit(f"net {name} has no value at the start of the window")
    if start_records[name][1] > 0 and toggles > 0:
        toggles -= 1
    nets[name] = f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {bus}) (TC {toggles})"
    escaped[name] = written

# PIN ACTIVITY
# OpenSTA takes activity by instance pin, so each cell pin gets the activity of the net on it.
text = open(netlist).read()
top = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not top:
    sys.exit(f"no module in {netlist}")
ports = set()
for direction in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", top.group(2), re.M):
    for name in direction.group(5).split(","):
        name = unescape(name)
        if direction.group(2):
            high, low = int(direction.group(3)), int(direction.group(4))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)
statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = 0
pins = 0
missing = 0
with open(target, "w") as out:
    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE {unit})\n')
    out.write(f"(DURATION {duration})\n")
    for level, name in enumerate(scope):
        out.write(" " * (level + 1) + f"(INSTANCE {name}\n")
    out.write("    (NET\n")
    for name in sorted(ports):
        if name in nets:
            out.write(f"     ({escaped[name]} {nets[name]})\n")
    out.write("    )\n")
    for found in statement.finditer(top.group(2)):
        if found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        lines = []
        for pin, net in connection.findall(found.group(3)):
            # A bus pin of a macro is a concatenation, most significant bit first
            if net.strip().startswith("{"):
                bits = net.strip()[1:-1].split(",")
                wired = [(f"{pin}\\[{len(bits) - 1 - k}\\]", bit) for k, bit in enumerate(bits)]
            else:
                wired = [(pin, net)]
            for pin_name, net_name in wired:
                net_name = unescape(net_name)
                if not net_name or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net_name):
                    continue
                if net_name in nets:
                    lines.append(f"      ({pin_name} {nets[net_name]})\n")
                    pins += 1
                else:
                    missing += 1
        if lines:
            out.write(f"    (INSTANCE {unescape(found.group(2))}\n     (NET\n{''.join(lines)}     )\n    )\n")
            instances += 1
    out.write("   )\n  )\n )\n)\n")

print(f"{len(nets)} nets over {to_ns - from_ns:.0f} ns, {pins} pins of {instances} instances, {missing} pins on nets without activity")
