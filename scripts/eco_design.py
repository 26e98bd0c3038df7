#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import json
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
