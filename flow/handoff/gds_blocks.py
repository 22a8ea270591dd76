#!/usr/bin/env python3
# ============================================================================
# gds_blocks.py : merged GDS holds the hardened block
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Hold a merged GDS to the GDS of its hardened block.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--block-gds", required=True)
parser.add_argument("--instances", type=int, required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  gds_blocks {arguments.gds}: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    return layout


# The merge reads the kit's cells once more under the same names, so the
# block is compared by its own shapes and placements, not through its cells.
def contents(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in cell.each_inst())
    return counts, placements


merged = read(arguments.gds)
tops = [cell.name for cell in merged.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, expected {arguments.top} alone")

top = merged.cell(arguments.top)
block = merged.cell(arguments.block)
if block is None:
    fail(f"no cell {arguments.block}")
placed = sum(1 for instance in top.each_inst() if instance.cell.name == arguments.block)
if placed != arguments.instances:
    fail(f"{placed} instances of {arguments.block}, expected {arguments.instances}")

own = read(arguments.block_gds)
own_block = own.cell(arguments.block)
if own_block is None:
    fail(f"{arguments.block_gds} has no cell {arguments.block}")
if block.dbbox() != own_block.dbbox():
    fail(f"{arguments.block} spans {block.dbbox()} here and {own_block.dbbox()} in {arguments.block_gds}")

merged_counts, merged_placements = contents(merged, block)
own_counts, own_placements = contents(own, own_block)
if not merged_counts or not merged_placements:
    fail(f"{arguments.block} is empty")
if merged_counts != own_counts:
    differing = sorted(set(merged_counts.items()) ^ set(own_counts.items()))
    fail(f"{arguments.block} differs from {arguments.block_gds} on layers {sorted({key for key, _ in differing})}")
if merged_placements != own_placements:
    fail(f"{arguments.block} places other cells than in {arguments.block_gds}")

print(f"PASS  gds_blocks {arguments.gds}: {placed} x {arguments.block}, {sum(merged_counts.values())} shapes "
      f"and {len(merged_placements)} cells placed as in {arguments.block_gds}")
