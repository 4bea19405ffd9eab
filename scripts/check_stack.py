#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_stack.py    No shape above M7 in the routed GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
KEPT_LAYERS    = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(text):
    print(f"check_stack: {text}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Layer map of the kit
# ============================================================================

# The LEF/DEF reader map of the kit's KLayout technology is the one that
# writes the GDS, so its numbers are taken as they stand. Every datatype on a
# layer's numbers counts (drawing, pin, label).
def layer_numbers(technology):
    try:
        text = technology.read_text()
    except OSError as error:
        fail(f"cannot read the layer map {technology}: {error.strerror}")
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Za-z]+)? : (\d+)/\d+'", text):
        numbers.setdefault(name, set()).add(int(layer))
    wanted = REMOVED_LAYERS + KEPT_LAYERS
    missing = [name for name in wanted if name not in numbers]
    if missing:
        fail(f"{technology} maps no {', '.join(missing)}")
    owner = {}
    for name in wanted:
        for number in numbers[name]:
            if owner.setdefault(number, name) != name:
                fail(f"{technology} gives GDS layer {number} to both {owner[number]} and {name}")
    return {name: sorted(numbers[name]) for name in wanted}


# ============================================================================
# Shapes over the whole hierarchy
# ============================================================================

# Each cell is counted once per placement under every top cell, so a shape
# in a library cell weighs as many times as the cell is used.
def placements(layout):
    weight = Counter()
    for top in layout.top_cells():
        weight[top.cell_index()] += 1
    for index in layout.each_cell_top_down():
        if weight[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            weight[instance.cell_index] += weight[index] * instance.size()
    return weight


def shape_counts(layout, numbers):
    weight = placements(layout)
    counts = {name: 0 for name in numbers}
    by_number = {number: name for name, listed in numbers.items() for number in listed}
    for layer_index in layout.layer_indexes():
        name = by_number.get(layout.get_info(layer_index).layer)
        if name is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(layer_index).size()
            if shapes:
                counts[name] += shapes * weight[cell.cell_index()]
    return counts


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="No shape on M8, M9, V7 or V8 in a GDS")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        fail(f"{sys.executable} has no klayout module; run it with PYTHON_EXE")

    numbers = layer_numbers(args.kit / "KLayout/asap7.lyt")
    if not args.gds.is_file():
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail(f"{args.gds} holds no cell")

    counts = shape_counts(layout, numbers)
    if sum(counts[name] for name in KEPT_LAYERS) == 0:
        fail(f"{args.gds} has no shape on M1 to M7, so it is not a layout of this stack")

    print(f"check_stack: {args.gds} ({layout.cells()} cells, top {', '.join(tops)})")
    print(f"  {'layer':<5} {'GDS':>5}  {'shapes':>12}")
    for name in KEPT_LAYERS + REMOVED_LAYERS:
        layers = "/".join(map(str, numbers[name]))
        print(f"  {name:<5} {layers:>5}  {counts[name]:>12,d}")
    above = [name for name in REMOVED_LAYERS if counts[name]]
    if above:
        listed = ", ".join(f"{counts[name]:,d} on {name}" for name in above)
        print(f"check_stack: FAIL ({listed})")
        return 1
    print("check_stack: PASS (no shape on " + ", ".join(REMOVED_LAYERS) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
