#!/usr/bin/env python3
# Area and power census of a routed layout

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
import time

KINDS = ["logic", "flops", "clock gates", "clock tree", "hold cells", "repair buffers", "tie cells", "unclassified"]
POWER_GROUPS = {
    "logic": "combinational logic",
    "flops": "registers",
    "clock gates": "clock gates",
    "clock tree": "clock tree",
    "hold cells": "hold cells",
    "repair buffers": "repair buffers",
    "tie cells": "tie cells",
    "unclassified": "unclassified",
}
APART = ["fill and decap", "taps and end caps"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
AREA_TOLERANCE_UM2 = 0.5
POWER_TOLERANCE = 0.001

# Cell masters decide the kind first, then the names that the layout gives
MASTER_KINDS = [
    (r"(DECAP|FILLER)", "fill and decap"),
    (r"TAPCELL", "taps and end caps"),
    (r"(SDF|DFF)", "flops"),
    (r"ICG", "clock gates"),
    (r"TIE", "tie cells"),
]
NAME_KINDS = [
    (r"hold\d+", "hold cells", "(hold cells)"),
    (r"clkbuf_.*", "clock tree", "(clock tree)"),
    (r"(input|output|rebuffer|split|wire|max_cap|max_length|load_slew)\d+", "repair buffers", "(repair buffers)"),
    (r"remap\d+", "logic", "(logic rebuilt by repair)"),
    (r"eco__\d+_", "logic", "(ECO logic)"),
    (r"_\d+_", "logic", "(synthesis logic, no unit)"),
]

# Pin directions and storage elements in Liberty
LIBERTY_LINE = re.compile(
    r'^[ \t]*(cell|pin|bus|bundle|direction|ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)'
    r'[ \t]*[(:][ \t]*"?([^");\s]*)', re.M)
KIT_VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Structural Verilog as the layout writes it
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=#])|(.)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1", "reg"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "signed"}


def progress(text):
    print(f"breakdown: {text}", flush=True)


def fail(text):
    print(f"breakdown: error: {text}", file=sys.stderr)
    sys.exit(2)


def load_json(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as file:
            return json.load(file)
    except json.JSONDecodeError as problem:
        fail(f"{path} is not JSON ({problem})")


def lef_sizes():
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        fail("FLOW_HOME is not set, so the kit's LEFs can't be found")
    sizes = {}
    for vt in ["L", "R", "SL"]:
        path = f"{platform}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        macro = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(fields[1]) * float(fields[3])
                    macro = None
    return sizes


def liberty_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as file:
                text = file.read()
        except (OSError, EOFError, UnicodeDecodeError) as problem:
            fail(f"{path} can't be read ({problem})")
        cell = None
        pin = None
        found = 0
        for match in LIBERTY_LINE.finditer(text):
            key, value = match.groups()
            if key == "cell":
                cell = cells.setdefault(value, {"pins": {}, "sequential": False})
                pin = None
                found += 1
            elif cell is None:
                continue
            elif key in ("pin", "bus", "bundle"):
                pin = value
            elif key == "direction":
                if pin:
                    cell["pins"].setdefault(pin, value)
            else:
                cell["sequential"] = True
        if not found:
            fail(f"{path} holds no Liberty cell")
    return cells


def kit_liberty_paths(vts):
    folder = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
    paths = []
    for vt in vts:
        found = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{KIT_VTS[vt]}_TT_*.lib*")) if vt in KIT_VTS else []
        if not found:
            fail(f"no TT Liberty files of threshold {vt} in {folder}")
        paths += found
    return paths


class NetlistReader:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        try:
            with open(path) as file:
                self.text = file.read()
        except UnicodeDecodeError as problem:
            fail(f"{path} is not text ({problem})")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            escaped, name, number, punctuation, stray = match.groups()
            if escaped:
                if not SIMPLE_NAME.fullmatch(escaped) or escaped in KEYWORDS:
                    escaped = "\\" + escaped
                self.tokens.append(("name", escaped, match.start()))
            elif name:
                self.tokens.append(("name", name, match.start()))
            elif number:
                self.tokens.append(("number", number, match.start()))
            elif punctuation:
                self.tokens.append(("punctuation", punctuation, match.start()))
            elif stray is not None:
                self.error(match.start(), f"unexpected character {stray!r}")
        self.position = 0
        self.ranges = {}
        self.whole_names = set()

    def error(self, offset, text):
        fail(f"{self.path} line {self.text.count(chr(10), 0, offset) + 1}: {text}")

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path} ends before endmodule, so it is cut short")
        return self.tokens[self.position][1]

    def take(self, expected=None, kind=None):
        self.peek()
        token = self.tokens[self.position]
        if (expected and token[1] != expected) or (kind and token[0] != kind):
            self.error(token[2], f"found '{token[1]}' where {expected or 'a ' + kind} belongs")
        self.position += 1
        return token

    def number(self):
        token = self.take(kind="number")
        if not token[1].isdigit():
            self.error(token[2], f"'{token[1]}' is not a plain index")
        return int(token[1])

    def bits(self, name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        kind, value, offset = self.take()
        if value == "{" and kind == "punctuation":
            ahead = [token[1] for token in self.tokens[self.position:self.position + 2]]
            if len(ahead) == 2 and ahead[0].isdigit() and ahead[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression()
                while self.peek() == ",":
                    self.take()
                    inner += self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            joined = self.expression()
            while self.peek() == ",":
                self.take()
                joined += self.expression()
            self.take("}")
            return joined
        if kind == "number":
            width = value.split("'")[0] if "'" in value else ""
            return [None] * (int(width) if width else 1)
        if kind != "name":
            self.error(offset, f"found '{value}' where a net belongs")
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.take("]")
            return self.bits(value, first, last)
        if value in self.ranges:
            return self.bits(value, *self.ranges[value])
        self.whole_names.add(value)
        return [value]

    def declaration(self, keyword, ports):
        if keyword in ("input", "output", "inout") and self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "signed":
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            first = self.number()
            self.take(":")
            span = (first, self.number())
            self.take("]")
        while True:
            kind, name, offset = self.take(kind="name")
            if span:
                if name in self.whole_names:
                    self.error(offset, f"bus {name} is declared after a use of its whole name")
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                ports[name] = keyword
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        kind, name, offset = self.take(kind="name")
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(self.tokens[self.position][2], f"{name} connects its pins by position, not by name")
            self.take()
            pin = self.take(kind="name")[1]
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, nets))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return (name[1:] if name.startswith("\\") else name), cell, connections

    def read(self):
        if not self.tokens:
            fail(f"{self.path} is empty")
        self.take("module")
        module = self.take(kind="name")[1]
        ports = {}
        header = []
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                kind, value, offset = self.take()
                if value in ("input", "output", "inout"):
                    self.error(offset, "port declarations in the module header are not read")
                if kind == "name":
                    header.append(value)
            self.take(")")
        self.take(";")
        instances = []
        assigns = []
        while True:
            kind, value, offset = self.take()
            if kind != "name":
                self.error(offset, f"found '{value}' where a statement belongs")
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                self.declaration(value, ports)
            elif value == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.error(offset, f"assign of {len(source)} bits to {len(target)}")
                assigns += zip(target, source)
            elif value == "module":
                self.error(offset, "module inside a module")
            else:
                instances.append(self.instance(value))
        if self.position < len(self.tokens):
            kind, value, offset = self.tokens[self.position]
            self.error(offset, "a second module follows, and only a flat netlist of one is read"
                       if value == "module" else f"'{value}' follows endmodule")
        undeclared = [name for name in header if name not in ports]
        if undeclared:
            fail(f"{self.path}: ports without a direction: {', '.join(undeclared[:5])}")
        outputs = []
        for name, direction in ports.items():
            if direction != "input":
                outputs += self.bits(name, *self.ranges[name]) if name in self.ranges else [name]
        return {"module": module, "instances": instances, "assigns": assigns, "outputs": outputs}


def register_unit(name):
    return name.split(".")[0] if "." in name else "(top)"


def attribute(arguments, placed, sizes):
    # Read the netlist and check it against the instance table
    started = time.monotonic()
    netlist = NetlistReader(arguments.netlist).read()
    instances = netlist["instances"]
    progress(f"{arguments.netlist} read in {time.monotonic() - started:.1f} s, module {netlist['module']}, "
             f"{len(instances)} instances, {len(netlist['outputs'])} output port bits")
    in_netlist = {}
    for name, cell, _ in instances:
        if name in in_netlist:
            fail(f"{arguments.netlist}: instance {name} appears twice")
        in_netlist[name] = cell
    missing = [name for name, (cell, kind) in placed.items() if kind not in APART and name not in in_netlist]
    extra = [name for name in in_netlist if name not in placed]
    differ = [name for name, cell in in_netlist.items() if name in placed and placed[name][0] != cell]
    for problem, names in [("missing from", missing), ("not in the instance table but in", extra),
                           ("of another cell in", differ)]:
        if names:
            fail(f"{len(names)} instances {problem} {arguments.netlist}, first {', '.join(names[:3])}")

    # Read pin directions from the kit's Liberty, the macros' and any given
    started = time.monotonic()
    used = sorted(set(in_netlist.values()))
    vts = sorted({match.group(1) for cell in used for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    paths = kit_liberty_paths(vts) + (arguments.liberty or [])
    for cell in used:
        macro_path = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM/{cell}.lib"
        if cell not in sizes and os.path.isfile(macro_path):
            paths.append(macro_path)
    library = liberty_cells(paths)
    for cell in used:
        if cell not in library:
            example = next(name for name, master in in_netlist.items() if master == cell)
            fail(f"cell {cell} ({example}) is in none of {len(paths)} Liberty files read, so its pin directions "
                 f"are unknown (give a macro's Liberty with --liberty)")
    progress(f"pin directions of {len(used)} cells read from {len(paths)} Liberty files in "
             f"{time.monotonic() - started:.1f} s")

    # Index the cells that each net drives and the units that end on it
    started = time.monotonic()
    unit_bits = {}
    net_ids = {}
    sinks = []
    ends = []
    outputs = []

    def net(key):
        if key not in net_ids:
            net_ids[key] = len(sinks)
            sinks.append([])
            ends.append(0)
        return net_ids[key]

    def unit_bit(unit):
        return 1 << unit_bits.setdefault(unit, len(unit_bits))

    cell_index = {}
    for name, cell, connections in instances:
        entry = library[cell]
        endpoint = entry["sequential"] or cell not in sizes
        if endpoint:
            bit = unit_bit(register_unit(name) if cell in sizes else name.split(".")[0])
        else:
            index = cell_index[name] = len(outputs)
            outputs.append([])
        for pin, nets in connections:
            direction = entry["pins"].get(pin)
            if direction not in ("input", "output"):
                fail(f"{arguments.netlist}: pin {pin} of {name} ({cell}) has direction {direction or 'unknown'} "
                     f"in the Liberty files")
            for key in nets:
                if key is None:
                    continue
                if direction == "output":
                    if not endpoint:
                        outputs[index].append(net(key))
                elif endpoint:
                    ends[net(key)] |= bit
                else:
                    sinks[net(key)].append(index)
    for target, source in netlist["assigns"]:
        if target is not None and source is not None:
            sinks[net(source)].append(len(outputs))
            outputs.append([net(target)])
    for key in netlist["outputs"]:
        ends[net(key)] |= unit_bit("(ports)")

    # Walk forward from every net, once, to the units it reaches
    reach = [0] * len(sinks)
    state = bytearray(len(sinks))
    for start in range(len(sinks)):
        if state[start]:
            continue
        stack = [start]
        while stack:
            current = stack[-1]
            if state[current] == 2:
                stack.pop()
            elif state[current] == 1:
                mask = ends[current]
                for index in sinks[current]:
                    for after in outputs[index]:
                        mask |= reach[after]
                reach[current] = mask
                state[current] = 2
                stack.pop()
            else:
                state[current] = 1
                for index in sinks[current]:
                    for after in outputs[index]:
                        if state[after] == 1:
                            loop = next(key for key, number in net_ids.items() if number == after)
                            fail(f"{arguments.netlist}: combinational loop through net {loop}")
                        if not state[after]:
                            stack.append(after)

    # Share each walked cell among the units it reaches
    bit_units = sorted(unit_bits, key=unit_bits.get)
    units = {}
    walked = shared = unloaded = 0
    column_of = {"hold cells": "hold_um2", "repair buffers": "repair_um2"}

    def add(unit, column, area):
        entry = units.setdefault(unit, {"registers_um2": 0.0, "logic_um2": 0.0, "hold_um2": 0.0,
                                        "repair_um2": 0.0, "other_um2": 0.0, "area_um2": 0.0})
        entry[column] += area
        entry["area_um2"] += area

    for name, (cell, kind) in placed.items():
        if kind in APART or kind == "macro":
            continue
        area = sizes[cell]
        if library[cell]["sequential"]:
            add(register_unit(name), "registers_um2", area)
        elif kind in ("clock tree", "unclassified"):
            add(f"({kind})", "other_um2", area)
        elif kind == "logic" and "." in name:
            add(name.split(".")[0], "logic_um2", area)
        else:
            mask = 0
            for after in outputs[cell_index[name]]:
                mask |= reach[after]
            reached = [unit for position, unit in enumerate(bit_units) if mask >> position & 1]
            walked += 1
            shared += len(reached) > 1
            if not reached:
                unloaded += 1
                reached = ["(no load)"]
            for unit in reached:
                add(unit, column_of.get(kind, "logic_um2"), area / len(reached))
    progress(f"{len(sinks)} nets walked in {time.monotonic() - started:.1f} s, {walked} cells attributed, "
             f"{shared} of them shared among units, {unloaded} with no load")
    summary = {"netlist": arguments.netlist, "liberty_files": len(paths), "walked_cells": walked,
               "shared_cells": shared, "no_load_cells": unloaded}
    return units, summary


def classify(name, cell, level):
    master_kind = next((kind for pattern, kind in MASTER_KINDS if re.match(pattern, cell)), None)
    if master_kind in APART:
        return master_kind, None
    name_kind, unit = next(((kind, unit) for pattern, kind, unit in NAME_KINDS if re.fullmatch(pattern, name)),
                           (None, None))
    if "." in name:
        name_kind, unit = "logic", name.split(".")[0]
    elif "$" in name and not name_kind:
        name_kind, unit = "logic", f"({level} itself)"
    return master_kind or name_kind or "unclassified", unit or "(unclassified)"


def table(arguments):
    if arguments.liberty and not arguments.netlist:
        fail("--liberty is only read with --netlist")
    figures = load_json(arguments.report).get("figures")
    needed = ["power_mw", "macro_power_mw", "cell_area_um2", "placed_cells"]
    if not figures or any(key not in figures for key in needed):
        fail(f"{arguments.report} lacks figures {', '.join(needed)}")
    sizes = lef_sizes()
    progress(f"{len(sizes)} cell sizes read from the kit's LEFs")

    # Read the partition's own run, whose power the top's macro power holds
    partition = None
    if arguments.partition:
        partition = load_json(arguments.partition)
        if "top" not in partition or "power_mw" not in partition.get("figures", {}):
            fail(f"{arguments.partition} lacks top or figures.power_mw")

    # Sort every instance into kind and unit
    kinds = {kind: {"count": 0, "area_um2": 0.0, "power_mw": 0.0} for kind in KINDS + APART}
    units = {}
    macros = {}
    placed = {}
    unclassified = []
    if not os.path.isfile(arguments.instances):
        fail(f"missing file {arguments.instances}")
    with open(arguments.instances, newline="") as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != COLUMNS:
            fail(f"{arguments.instances}: header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS) or not row[0] or not row[1]:
                fail(f"{arguments.instances} line {number}: {len(row)} fields, not a row of {len(COLUMNS)}")
            name, cell = row[0], row[1]
            try:
                power_mw = float(row[5]) * 1e3
            except ValueError:
                fail(f"{arguments.instances} line {number}: total_w '{row[5]}' is not a number")
            if cell.startswith("fakeram") or (partition and cell == partition["top"]):
                entry = macros.setdefault(cell, {"count": 0, "listed_power_mw": 0.0})
                entry["count"] += 1
                entry["listed_power_mw"] += power_mw
                placed[name] = (cell, "macro")
                continue
            if cell not in sizes:
                hint = "" if "_ASAP7_" in cell else " (for a partition, give its report.json with --partition)"
                fail(f"{arguments.instances} line {number}: cell {cell} of {name} has no size in the kit's LEFs{hint}")
            kind, unit = classify(name, cell, arguments.level)
            placed[name] = (cell, kind)
            kinds[kind]["count"] += 1
            kinds[kind]["area_um2"] += sizes[cell]
            kinds[kind]["power_mw"] += power_mw
            if kind == "unclassified":
                unclassified.append(f"{name} ({cell})")
            if unit:
                entry = units.setdefault(unit, {"count": 0, "area_um2": 0.0})
                entry["count"] += 1
                entry["area_um2"] += sizes[cell]
    progress(f"{arguments.instances} read, {sum(entry['count'] for entry in kinds.values())} kit cells with fill and taps "
             f"and {sum(entry['count'] for entry in macros.values())} macros")
    if unclassified:
        progress(f"unclassified cells, counted in the totals: {len(unclassified)}, first {', '.join(unclassified[:5])}")

    # Give the unnamed cells to the units they feed
    attribution = None
    if arguments.netlist:
        units, attribution = attribute(arguments, placed, sizes)

    # Take the SRAMs' power from the report, less the partitions' own runs
    partition_mw = 0.0
    if partition and partition["top"] in macros:
        partition_mw = macros[partition["top"]]["count"] * partition["figures"]["power_mw"]
    elif partition:
        fail(f"--partition gives {partition['top']}, which {arguments.instances} does not place")
    sram_mw = figures["macro_power_mw"] - partition_mw
    if sram_mw < 0:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW is below the partitions' {partition_mw:.3f} mW")

    # Total the standard cells, fill and taps aside
    cell_count = sum(kinds[kind]["count"] for kind in KINDS)
    cell_area = sum(kinds[kind]["area_um2"] for kind in KINDS)
    cell_power = sum(kinds[kind]["power_mw"] for kind in KINDS)
    power_groups = {POWER_GROUPS[kind]: kinds[kind]["power_mw"] for kind in KINDS}
    power_groups["SRAMs"] = sram_mw

    # Print the tables
    print(f"\n{arguments.level}, run {arguments.run}")
    print(f"{'Kind of cell':32} {'Count':>8} {'Area (um2)':>12} {'Share':>7}")
    for kind in KINDS + APART:
        share = f"{100 * kinds[kind]['area_um2'] / cell_area:6.1f}%" if kind in KINDS else "  apart"
        print(f"{kind:32} {kinds[kind]['count']:8} {kinds[kind]['area_um2']:12.2f} {share}")
    print(f"{'standard cells':32} {cell_count:8} {cell_area:12.2f}")
    if attribution:
        columns = [("registers_um2", "Registers"), ("logic_um2", "Logic"), ("hold_um2", "Hold cells"),
                   ("repair_um2", "Repair bufs"), ("area_um2", "Total")]
        print(f"\n{'Unit (area in um2)':40} " + " ".join(f"{label:>12}" for _, label in columns) + f" {'Share':>7}")
        for unit, entry in sorted(units.items(), key=lambda item: -item[1]["area_um2"]):
            print(f"{unit:40} " + " ".join(f"{entry[key]:12.2f}" for key, _ in columns)
                  + f" {100 * entry['area_um2'] / cell_area:6.1f}%")
        print(f"{'standard cells':40} " + " ".join(f"{sum(entry[key] for entry in units.values()):12.2f}"
                                                    for key, _ in columns))
    else:
        print(f"\n{'Unit':40} {'Count':>8} {'Area (um2)':>12} {'Share':>7}")
        for unit, entry in sorted(units.items(), key=lambda item: -item[1]["area_um2"]):
            print(f"{unit:40} {entry['count']:8} {entry['area_um2']:12.2f} {100 * entry['area_um2'] / cell_area:6.1f}%")
    print(f"\n{'Power group':32} {'Power (mW)':>12}")
    for group, power in power_groups.items():
        print(f"{group:32} {power:12.4f}")
    print(f"{'standard cells':32} {cell_power:12.4f}")
    print(f"{'standard cells and SRAMs':32} {cell_power + sram_mw:12.4f}")
    if partition_mw:
        print(f"{'partitions, from their own runs':32} {partition_mw:12.4f}")
    print()

    # Check the totals against the sign-off report
    report_power = figures["power_mw"] - figures["macro_power_mw"]
    checks = [
        ("area", abs(cell_area - figures["cell_area_um2"]) <= AREA_TOLERANCE_UM2,
         f"{cell_area:.3f} um2 against cell_area_um2 {figures['cell_area_um2']:.3f} (within {AREA_TOLERANCE_UM2})"),
        ("power", abs(cell_power - report_power) <= POWER_TOLERANCE * abs(report_power),
         f"{cell_power:.4f} mW against power_mw - macro_power_mw {report_power:.4f} (within 0.1%)"),
        ("count", cell_count == figures["placed_cells"],
         f"{cell_count} cells against placed_cells {figures['placed_cells']}"),
    ]
    if attribution:
        unit_area = sum(entry["area_um2"] for entry in units.values())
        checks.append(("unit area", abs(unit_area - figures["cell_area_um2"]) <= AREA_TOLERANCE_UM2,
                       f"{unit_area:.3f} um2 of the units against cell_area_um2 {figures['cell_area_um2']:.3f} "
                       f"(within {AREA_TOLERANCE_UM2})"))
    for name, passed, text in checks:
        progress(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not all(passed for _, passed, _ in checks):
        progress(f"totals disagree with {arguments.report}, so {arguments.output} is not written")
        sys.exit(1)

    # Write the census
    census = {
        "generated_by": "scripts/breakdown.py " + " ".join(sys.argv[1:]),
        "level": arguments.level,
        "run": arguments.run,
        "instances": arguments.instances,
        "report": arguments.report,
        "cell_count": cell_count,
        "cell_area_um2": cell_area,
        "cell_power_mw": cell_power,
        "sram_power_mw": sram_mw,
        "partition_power_mw": partition_mw,
        "kinds": kinds,
        "units": units,
        "power_groups": power_groups,
        "macros": macros,
        "unclassified": unclassified,
    }
    if attribution:
        census["attribution"] = attribution
    with open(arguments.output, "w") as file:
        json.dump(census, file, indent=1)
    progress(f"wrote {arguments.output}")


def compare(arguments):
    needed = ["level", "cell_area_um2", "cell_power_mw", "sram_power_mw", "kinds", "macros"]
    levels = {}
    for side in ["before", "after"]:
        slice_census, top_census = [load_json(path) for path in getattr(arguments, side)]
        for path, census in zip(getattr(arguments, side), [slice_census, top_census]):
            if any(key not in census for key in needed):
                fail(f"{path} is not a census of breakdown.py table")
            progress(f"{side}: {census['level']} of run {census.get('run', 'unnamed')} read from {path}")

        # Check that the top holds the number of slices counted
        placed = top_census["macros"].get(slice_census["level"], {}).get("count", 0)
        if placed != arguments.slices:
            fail(f"{side}: the top places {placed} of {slice_census['level']}, not --slices {arguments.slices}")
        levels[side] = {"slice": slice_census, "top": top_census}

    # Sum the whole design, top and slices
    def figures(census):
        return {
            "area": census["cell_area_um2"],
            "power": census["cell_power_mw"],
            "sram": census["sram_power_mw"],
            "hold": census["kinds"]["hold cells"]["count"],
        }

    rows = {}
    for side in ["before", "after"]:
        slice_figures = figures(levels[side]["slice"])
        top_figures = figures(levels[side]["top"])
        whole = {key: top_figures[key] + arguments.slices * slice_figures[key] for key in top_figures}
        rows[side] = {"slice": slice_figures, "top": top_figures, "whole": whole}

    # Print before and after
    labels = {
        "area": ("standard-cell area (um2)", ".2f"),
        "power": ("standard-cell power (mW)", ".3f"),
        "sram": ("SRAM power (mW)", ".3f"),
        "hold": ("hold cells", "d"),
    }
    names = {"slice": levels["after"]["slice"]["level"], "top": levels["after"]["top"]["level"],
             "whole": f"whole design (top + {arguments.slices} slices)"}
    for level in ["slice", "top", "whole"]:
        print(f"\n{names[level]}")
        print(f"{'':28} {'Before':>12} {'After':>12} {'Change':>8}")
        for key, (label, style) in labels.items():
            before, after = rows["before"][level][key], rows["after"][level][key]
            change = f"{100 * (after - before) / before:+7.1f}%" if before else "     n/a"
            print(f"{label:28} {before:12{style}} {after:12{style}} {change}")
    print()

    # Judge the targets
    before, after = rows["before"]["whole"], rows["after"]["whole"]
    if arguments.area_pct >= 0:
        area_name = f"area at least {arguments.area_pct}% below"
    else:
        area_name = f"area at most {-arguments.area_pct}% above"
    targets = [
        (area_name, after["area"] <= before["area"] * (1 - arguments.area_pct / 100),
         f"{after['area']:.2f} um2 against {before['area']:.2f}"),
        (f"slice hold cells at most {arguments.hold_slice}", rows["after"]["slice"]["hold"] <= arguments.hold_slice,
         f"{rows['after']['slice']['hold']} cells"),
        (f"top hold cells at most {arguments.hold_top}", rows["after"]["top"]["hold"] <= arguments.hold_top,
         f"{rows['after']['top']['hold']} cells"),
    ]
    if arguments.power_pct is not None:
        targets.insert(1, (f"standard-cell power at least {arguments.power_pct}% below",
                           after["power"] <= before["power"] * (1 - arguments.power_pct / 100),
                           f"{after['power']:.3f} mW against {before['power']:.3f}"))
    else:
        progress(f"standard-cell power {after['power']:.3f} mW against {before['power']:.3f}, with no target")
    for name, passed, text in targets:
        progress(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    missed = sum(not passed for _, passed, _ in targets)
    progress(f"{len(targets) - missed} of {len(targets)} targets met")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(description="Area and power census of a routed layout")
    commands = parser.add_subparsers(dest="command", required=True)

    # Table of one level
    table_parser = commands.add_parser("table", help="census of one level")
    table_parser.add_argument("--level", required=True)
    table_parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    table_parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    table_parser.add_argument("--partition", help="report.json of the partition's own run, for a top")
    table_parser.add_argument("--netlist", help="routed Verilog of the level, to give unnamed cells to units")
    table_parser.add_argument("--liberty", action="append", help="Liberty of a macro outside the kit, for --netlist")
    table_parser.add_argument("--run", required=True)
    table_parser.add_argument("-o", dest="output", required=True)

    # Comparison of two releases
    compare_parser = commands.add_parser("compare", help="whole design before and after, against targets")
    compare_parser.add_argument("--before", nargs=2, required=True, metavar=("SLICE", "TOP"))
    compare_parser.add_argument("--after", nargs=2, required=True, metavar=("SLICE", "TOP"))
    compare_parser.add_argument("--slices", type=int, default=4)
    compare_parser.add_argument("--area-pct", type=float, default=5, help="negative: at most that much above")
    compare_parser.add_argument("--power-pct", type=float, default=10)
    compare_parser.add_argument("--no-power-target", dest="power_pct", action="store_const", const=None)
    compare_parser.add_argument("--hold-top", type=int, default=3000)
    compare_parser.add_argument("--hold-slice", type=int, default=550)

    arguments = parser.parse_args()
    if arguments.command == "table":
        table(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
