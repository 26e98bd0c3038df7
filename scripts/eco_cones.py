#!/usr/bin/env python3
"""Fan-in cones of changed registers"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|search_slice)")


def read_lef_pins(paths):
    """Pin directions of every macro in the given LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.=]")
    for match in pattern.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path, top):
    """Instances of the top module: name -> (master, {pin: net})."""
    words = list(tokens(open(path).read()))
    instances = {}
    ports = {}
    position = 0
    in_top = False
    while position < len(words):
        word = words[position]
        if word == "module":
            in_top = words[position + 1] == top
            position += 2
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if word == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            direction = word
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    if direction != "wire":
                        ports[words[position]] = (direction, width)
                position += 1
            position += 1
            continue
        if word == "assign":
            raise SystemExit(f"eco_cones: {path} has an assign statement, which this script does not follow")
        master = word
        name = words[position + 1]
        if words[position + 2] != "(":
            raise SystemExit(f"eco_cones: unexpected text after {master} {name} in {path}")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ".":
                pin = words[position + 1]
                position += 3
                net = []
                depth = 0
                while depth > 0 or words[position] != ")":
                    if words[position] in "([{":
                        depth += 1
                    elif words[position] in ")]}":
                        depth -= 1
                    net.append(words[position])
                    position += 1
                pins[pin] = "".join(net)
                position += 1
            else:
                position += 1
        instances[name] = (master, pins)
        position += 2
    return instances, ports


def bit_name(net, ports):
    """A port's bit, or the net itself."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    base = match.group(1) if match else net
    if base in ports:
        return "port", net
    return "net", net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch description for the layout stage")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    print(f"eco_cones: {len(instances)} instances in {args.netlist}")

    # Find each net's driver
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF names the pins of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    # Select the changed registers
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in patterns if pattern]
    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(p.fullmatch(name.split("$")[0]) for p in patterns))
    for pattern in patterns:
        if not any(pattern.fullmatch(name.split("$")[0]) for name in registers):
            raise SystemExit(f"eco_cones: pattern {pattern.pattern} matches no register")
    print(f"eco_cones: {len(registers)} changed registers")

    # Walk back from each register's data pin to registers, macros and ports
    cone = set()
    leaves = {}
    pending = []
    roots = []
    for name in registers:
        master, pins = instances[name]
        if "D" not in pins:
            raise SystemExit(f"eco_cones: register {name} ({master}) has no D pin")
        roots.append((name, "D", pins["D"]))
        pending.append(pins["D"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            name, pin = driver[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                leaves[net] = ("pin", name, pin)
                continue
            cone.add(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    pending.append(input_net)
        else:
            kind, bit = bit_name(net, ports)
            if kind != "port" or ports[re.sub(r"\[\d+\]$", "", bit)][0] != "input":
                raise SystemExit(f"eco_cones: net {net} has no driver and is no input port")
            leaves[net] = ("port", bit)

    # Write the patch: new nets, new cells, leaves and roots
    def reference(net):
        if net in leaves:
            leaf = leaves[net]
            return f"pin {{{leaf[1]}}} {leaf[2]}" if leaf[0] == "pin" else f"port {{{leaf[1]}}}"
        return f"new {{{args.prefix}{net}}}"

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {args.netlist}\n")
        for name in sorted(cone):
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    connections.append(f"{pin} {{new {{{args.prefix}{net}}}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"cell {{{args.prefix}{name}}} {master} {{{' '.join(connections)}}}\n")
        for name, pin, net in roots:
            out.write(f"root {{{name}}} {pin} {{{reference(net)}}}\n")
    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"eco_cones: {len(cone)} cells in the cones, {len(leaves)} leaves, {len(roots)} roots")
    print("eco_cones: cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
