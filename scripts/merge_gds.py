#!/usr/bin/env python3
"""Merge a block GDS into the top"""

import sys

import klayout.db as db

top_gds, block_gds, merged_gds = sys.argv[1:4]

# Read the top, then the block into the same layout, so that the block's
# cell takes the place of the empty one of the same name
layout = db.Layout()
layout.read(top_gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge: {top_gds} has {len(tops)} top cells")
block = db.Layout()
block.read(block_gds)
block_name = block.top_cell().name
empty = layout.cell(block_name)
if empty is None:
    sys.exit(f"merge: {top_gds} has no cell {block_name}")
if not empty.is_empty():
    sys.exit(f"merge: {block_name} in {top_gds} is not empty")
layout.read(block_gds)

# Check that the block's layout arrived and every placement refers to it
merged = layout.cell(block_name)
if merged.is_empty():
    sys.exit(f"merge: {block_name} is still empty")
placements = sum(1 for _ in merged.each_parent_inst())
print(f"merge: {block_name} from {block_gds}, {merged.child_cells()} child cells, {placements} placements")
layout.write(merged_gds)
print(f"merge: wrote {merged_gds}")
