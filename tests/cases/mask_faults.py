#!/usr/bin/env python3
"""Mask list fault case"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="GDS to copy")
    parser.add_argument("target", type=Path, help="faulty copy to write")
    parser.add_argument("--master", default="^FILLER", help="pattern of the fill masters to pick from")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x in um, one placement site by default")
    args = parser.parse_args()

    print(f"mask faults: reading {args.source}", flush=True)
    layout = db.Layout()
    try:
        layout.read(str(args.source))
    except RuntimeError as error:
        print(f"mask faults: FAIL can't read {args.source}: {str(error).splitlines()[0]}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"mask faults: FAIL {len(tops)} top cells, not one")
        sys.exit(1)
    top = tops[0]

    # Take the lowest, then leftmost, fill instance so the case is the same on every run
    pattern = re.compile(args.master)
    fills = [instance for instance in top.each_inst() if pattern.search(instance.cell.name)]
    if not fills:
        print(f"mask faults: FAIL no instance of a master matching {args.master} in {top.name}")
        sys.exit(1)
    instance = min(fills, key=lambda fill: (fill.trans.disp.y, fill.trans.disp.x, fill.cell.name))
    shift = round(args.shift / layout.dbu)
    before = instance.dtrans.disp
    print(f"mask faults: {len(fills)} fill instances, moving {instance.cell.name} at {before.x:.3f} {before.y:.3f} "
          f"by {shift * layout.dbu:.3f} um in x", flush=True)

    # Move it and write the copy
    instance.transform(db.Trans(db.Vector(shift, 0)))
    after = instance.dtrans.disp
    print(f"mask faults: {instance.cell.name} now at {after.x:.3f} {after.y:.3f}", flush=True)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.target))
    print(f"mask faults: wrote {args.target}")


if __name__ == "__main__":
    main()
