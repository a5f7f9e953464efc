#!/usr/bin/env python3

import re
import sys


def fail(text):
    print(f"mutant_proof_step: {text}", file=sys.stderr)
    sys.exit(1)


def read_aiger(path):
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or len(header) != 6:
        fail(f"{path} is not a binary AIGER file without constraints")
    top, inputs, latches, outputs, ands = map(int, header[1:])
    position = end + 1
    following = []
    for _ in range(latches):
        end = data.index(b"\n", position)
        fields = data[position:end].split()
        if len(fields) != 1:
            fail(f"{path} has a latch with an initial value other than 0")
        following.append(int(fields[0]))
        position = end + 1
    watched = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        watched.append(int(data[position:end]))
        position = end + 1

    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return value
            shift += 7

    gates = []
    for index in range(ands):
        left = 2 * (inputs + latches + 1 + index)
        first = left - number()
        second = first - number()
        gates.append((first, second))
    return top, inputs, latches, following, watched, gates


def encode(value):
    out = bytearray()
    while value & ~0x7F:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def build(model, target, depth):
    top, inputs, latches, following, watched, gates = read_aiger(model)
    made = []
    count = 0

    def fresh():
        nonlocal count
        count += 1
        return 2 * count

    def conjoin(a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        literal = fresh()
        made.append((literal, a, b))
        return literal

    # FREE STATE AND THE INPUTS OF EACH STEP
    # Variables are numbered as the step's inputs: the state, then the inputs of steps 0 to depth.
    state = [fresh() for _ in range(latches)]
    given = [[fresh() for _ in range(inputs)] for _ in range(depth + 1)]

    def step(now, given):
        value = [0] * (top + 1)
        for index in range(inputs):
            value[1 + index] = given[index]
        for index in range(latches):
            value[1 + inputs + index] = now[index]

        def literal(code):
            return value[code >> 1] ^ (code & 1)

        for index, (a, b) in enumerate(gates):
            value[1 + inputs + latches + index] = conjoin(literal(a), literal(b))
        return [literal(code) for code in watched], [literal(code) for code in following]

    # Every output is 0 in steps 0 to depth - 1, and one of them is 1 in the last step.
    held = 1
    now = state
    for frame in range(depth):
        outputs, now = step(now, given[frame])
        for literal in outputs:
            held = conjoin(held, literal ^ 1)
    last_outputs, _ = step(now, given[depth])
    broken = 0
    for literal in last_outputs:
        broken = conjoin(broken ^ 1, literal ^ 1) ^ 1
    goal = conjoin(held, broken)

    with open(target, "wb") as handle:
        handle.write(f"aig {count} {latches + (depth + 1) * inputs} 0 1 {len(made)}\n{goal}\n".encode())
        body = bytearray()
        for literal, a, b in made:
            if a < b:
                a, b = b, a
            body += encode(literal - a) + encode(a - b)
        handle.write(bytes(body))
    print(f"mutant_proof_step: {depth}-step induction of {latches} state bits and {len(watched)} outputs, {len(made)} gates")


def name(model, example, names, depth):
    top, inputs, latches, following, watched, gates = read_aiger(model)
    values = {}
    with open(example) as handle:
        for line in handle:
            match = re.fullmatch(r"pi(\d+)=([01x])", line.strip())
            if match:
                values[int(match.group(1))] = int(match.group(2) == "1")
    if not values:
        fail(f"{example} holds no input values")
    bits = [values.get(index, 0) for index in range(latches + (depth + 1) * inputs)]

    def simulate(now, given):
        value = [0] * (top + 1)
        for index in range(inputs):
            value[1 + index] = given[index]
        for index in range(latches):
            value[1 + inputs + index] = now[index]
        for index, (a, b) in enumerate(gates):
            value[1 + inputs + latches + index] = (value[a >> 1] ^ (a & 1)) & (value[b >> 1] ^ (b & 1))
        return [value[code >> 1] ^ (code & 1) for code in watched], [value[code >> 1] ^ (code & 1) for code in following]

    # THE OUTPUTS THAT THE LAST STEP SETS
    now = bits[:latches]
    for frame in range(depth):
        _, now = simulate(now, bits[latches + frame * inputs:latches + (frame + 1) * inputs])
    last_outputs, _ = simulate(now, bits[latches + depth * inputs:])
    output_names = {}
    with open(names) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                output_names[int(fields[1])] = fields[3]
    print(" ".join(output_names.get(index, str(index)) for index, bit in enumerate(last_outputs) if bit))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "build":
        build(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif len(sys.argv) == 6 and sys.argv[1] == "name":
        name(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]))
    else:
        fail("usage: mutant_proof_step.py build MODEL.aig STEP.aig DEPTH | name MODEL.aig STEP.cex MODEL.map DEPTH")


if __name__ == "__main__":
    main()
