#!/usr/bin/env python3
"""GDS read-back"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, type=Path, help="abstract whose SIZE the layout must match")
    parser.add_argument("--empty", default="", help="cells that may be empty, as a regular expression")
    args = parser.parse_args()

    if not args.gds.is_file() or args.gds.stat().st_size == 0:
        fail(f"{args.gds} is missing or empty")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", args.lef.read_text(), re.M)
    if not size:
        fail(f"{args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Read with KLayout, which stops on a broken stream
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        fail(f"{args.gds.name} can't be read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds.name} has the top cells {tops}, {args.top} expected")
    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"readback: {args.gds.name} read, top {args.top}, {layout.cells()} cells, "
          f"{sum(1 for _ in top.each_inst())} instances, outline {box.width():.3f} x {box.height():.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        fail(f"{args.gds.name} spans {box}, the abstract is {width} x {height} um")

    # Name every empty cell, and refuse one that the chip's merge is not expected to fill
    allowed = re.compile(args.empty) if args.empty else None
    refused = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        uses = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if allowed and allowed.fullmatch(cell.name):
            print(f"readback: {cell.name} is an empty cell with {uses} instances, to be replaced by its own layout at the chip's merge")
        else:
            refused.append(cell.name)
    if refused:
        fail(f"{args.gds.name} holds empty cells {', '.join(refused[:5])}")


if __name__ == "__main__":
    main()
