#!/usr/bin/env python3
"""DRC windows of sign-off runs"""

# Sign-off's drc check runs the deck on a draw of windows of the die and keeps
# each window's GDS in its drc folder. A window's place is found from the long
# shapes that it cuts: vertical straps give its x range, and horizontal rails
# its y range. Run with $PYTHON_EXE, which has the klayout module.

import argparse
import glob
import statistics
import sys

import klayout.db as db


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    tall = [box for box in boxes if not box.empty() and box.height() > height / 2 and box.width() < width / columns * 2]
    wide = [box for box in boxes if not box.empty() and box.width() > width / 2 and box.height() < height / rows * 2]
    if not tall or not wide:
        sys.exit(f"drc_windows: FAIL no strap or rail in {path} to place it")
    x = statistics.median((box.left + box.right) / 2 for box in tall)
    y = statistics.median((box.bottom + box.top) / 2 for box in wide)
    return int(x // (width / columns)), int(y // (height / rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=[15, 21], metavar=("COLUMNS", "ROWS"))
    arguments = parser.parse_args()
    width, height = arguments.die
    columns, rows = arguments.grid

    # Place every window of every run
    covered = set()
    for run in arguments.runs:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: FAIL no window GDS in {run}/drc")
        windows = {window_of(path, width, height, columns, rows) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"drc_windows: FAIL {len(paths)} windows in {run} fall on {len(windows)} places of the grid")
        new = len(windows - covered)
        covered |= windows
        print(f"drc_windows: {run}: {len(windows)} windows, {new} not in an earlier run")
    print(f"drc_windows: {len(covered)} of the die's {columns * rows} windows covered")


if __name__ == "__main__":
    main()
