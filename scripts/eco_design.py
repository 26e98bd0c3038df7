#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
parser.add_argument("--period-ns", type=float, help="period and target of the first clock, for a speed grade")
parser.add_argument("--sdc", help="functional constraints of that speed grade")
args = parser.parse_args()

# Point the sources and the bench at the patched copy
design = json.load(open(args.design))
root = args.root.rstrip("/")
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]

# Set the core clock and constraints of a speed grade
if args.period_ns is not None:
    design["clocks"][0]["period_ns"] = args.period_ns
    design["clocks"][0]["target_ns"] = args.period_ns
if args.sdc is not None:
    design["flow"]["sdc"] = [args.sdc]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
