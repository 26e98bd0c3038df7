#!/usr/bin/env python3
"""Signal pin places of a block from its LEF, for the floorplan of a later build"""

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_places.py LEF")
pins = []
supplies = set()
name = layer = None
with open(sys.argv[1]) as lef:
    for number, line in enumerate(lef, 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, layer = words[1], None
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            supplies.add(name)
        elif words[:1] == ["LAYER"] and name:
            layer = words[1]
        elif words[:1] == ["RECT"] and name:
            if layer is None:
                sys.exit(f"pin_places: line {number}: a rectangle of {name} with no layer")
            values = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
            if len(values) != 4:
                sys.exit(f"pin_places: line {number}: cannot read the rectangle of {name}")
            pins.append((name, layer, *values))
        elif words[:2] == ["END", name]:
            name = None
pins = [pin for pin in pins if pin[0] not in supplies]
if not pins:
    sys.exit("pin_places: no pin rectangle in the LEF")
print(f"# Pin places (name, layer, rectangle in um), written by scripts/pin_places.py from {sys.argv[1]}")
for name, layer, x0, y0, x1, y1 in pins:
    print(f"{name} {layer} {x0:g} {y0:g} {x1:g} {y1:g}")
print(f"pin_places: {len(pins)} pins", file=sys.stderr)
