#!/usr/bin/env python3
"""Pin tables of a block from its LEF"""

import re
import sys

EDGES = ("South", "North", "West", "East", "Across", "Inside")
START = ".. pin tables:"
END = ".. end of pin tables"


def say(text):
    print(f"pins: {text}", file=sys.stderr)


def fail(text):
    say(text)
    print("FAIL", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Read the size of the first macro and the shapes of each of its pins
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO" and macro is None:
            macro = words[1]
        elif key == "SIZE" and pin is None and macro is not None:
            match = re.fullmatch(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*", line)
            if not match:
                fail(f"{path}:{number}: unreadable SIZE line: {line.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match or layer is None:
                fail(f"{path}:{number}: unreadable pin shape of {pin['name']}: {line.strip()}")
            pin["shapes"].append((layer, *map(float, match.groups())))
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif key == "OBS":
            pin = None
        elif key == "END" and len(words) > 1 and words[1] == macro:
            break

    # Check that the macro has a size and every pin a shape
    if macro is None or size is None:
        fail(f"{path} holds no MACRO with a SIZE")
    if not pins:
        fail(f"{path} holds no pins")
    for entry in pins.values():
        if not entry["shapes"]:
            fail(f"pin {entry['name']} has no shape")
    return macro, size, pins


def edge_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if (x0 <= 0.0 and x1 >= width) or (y0 <= 0.0 and y1 >= height):
        return "Across"
    if x0 <= 0.0:
        return "West"
    if x1 >= width:
        return "East"
    if y0 <= 0.0:
        return "South"
    if y1 >= height:
        return "North"
    return None


def vertical(edge, shape):
    layer, x0, y0, x1, y1 = shape
    if edge in ("Across", "Inside"):
        return y1 - y0 > x1 - x0
    return edge in ("South", "North")


def along(edge, shape):
    layer, x0, y0, x1, y1 = shape
    if vertical(edge, shape):
        return (x0 + x1) / 2, x1 - x0
    return (y0 + y1) / 2, y1 - y0


def span(axis, positions):
    low, high = min(positions), max(positions)
    if abs(high - low) < 0.0005:
        return f"{axis} {low:.3f}"
    return f"{axis} {low:.3f} to {high:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def tables(path):
    macro, size, pins = read_lef(path)
    say(f"{len(pins)} pins of {macro} ({size[0]:.3f} x {size[1]:.3f} um) in {path}")

    # Group the signal pins by port and edge, the supply shapes by net, edge and layer
    ports = {}
    supplies = {}
    for entry in pins.values():
        supply = entry["use"] in ("POWER", "GROUND")
        base = re.sub(r"\[\d+\]$", "", entry["name"])
        for shape in entry["shapes"]:
            edge = edge_of(shape, size)
            if supply and edge is None:
                edge = "Inside"
            elif not supply and edge in (None, "Across"):
                fail(f"{entry['name']} has a shape on {shape[0]} on no edge of the block: {shape[1:]}")
            position, extent = along(edge, shape)
            axis = "x" if vertical(edge, shape) else "y"
            if supply:
                group = supplies.setdefault((entry["name"], edge, shape[0], axis), {"positions": [], "extents": set()})
                group["positions"].append(position)
                group["extents"].add(round(extent, 3))
            else:
                group = ports.setdefault((base, edge, axis), {"bits": set(), "layers": set(), "positions": [],
                                                              "direction": entry["direction"]})
                group["bits"].add(entry["name"])
                group["layers"].add(shape[0])
                group["positions"].append(position)
                if group["direction"] != entry["direction"]:
                    fail(f"{entry['name']} is {entry['direction']}, other bits of {base} {group['direction']}")
    if not ports:
        fail(f"{path} holds no signal pins")

    # Order the ports by edge, then along the edge
    port_rows = []
    for (base, edge, axis), group in sorted(ports.items(), key=lambda item: (EDGES.index(item[0][1]), min(item[1]["positions"]))):
        port_rows.append((edge, f"``{base}``", group["direction"], len(group["bits"]),
                          ", ".join(sorted(group["layers"])), span(axis, group["positions"])))
    supply_rows = []
    for (net, edge, layer, axis), group in sorted(supplies.items(), key=lambda item: (item[0][0], EDGES.index(item[0][1]), item[0][2])):
        supply_rows.append((net, edge, layer, len(group["positions"]),
                            ", ".join(f"{extent:g}" for extent in sorted(group["extents"])), span(axis, group["positions"])))

    lines = [f"{START} written by scripts/pin_table.py from the LEF of {macro}, do not edit by hand", ""]
    lines += rst_table(("Edge", "Port", "Dir", "Bits", "Layer", "Centers (um)"), port_rows)
    if supply_rows:
        lines += [""]
        lines += rst_table(("Net", "Edge", "Layer", "Shapes", "Width (um)", "Centers (um)"), supply_rows)
    lines += ["", END]
    say(f"{len(port_rows)} port rows, {len(supply_rows)} supply rows")
    return lines


def update(document, lines):
    try:
        with open(document) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {document}: {error}")
    # Replace the tables between the markers
    starts = [index for index, line in enumerate(text) if line.startswith(START)]
    ends = [index for index, line in enumerate(text) if line.startswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{document} needs one '{START}' line and one '{END}' line after it")
    text[starts[0]:ends[0] + 1] = lines
    with open(document, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say(f"tables written into {document}")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: pin_table.py BLOCK.lef [DOCUMENT.rst]")
    lines = tables(sys.argv[1])

    # Print the tables, or put them between the markers of the document
    if len(sys.argv) == 2:
        print("\n".join(lines))
    else:
        update(sys.argv[2], lines)
    print("PASS", file=sys.stderr)


main()
