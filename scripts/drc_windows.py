#!/usr/bin/env python3
"""DRC windows of sign-off runs"""

# Sign-off's drc check runs the deck on a draw of windows of the die and keeps
# each window's GDS in its drc folder. A window's place is found from the long
# shapes that it cuts: vertical straps give its x range, and horizontal rails
# its y range. Run with $PYTHON_EXE, which has the klayout module.

import argparse
import glob
import re
import statistics
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc_windows: FAIL {message}")


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        fail(f"no cell in {path} to place it")
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    tall = [box for box in boxes if not box.empty() and box.height() > height / 2 and box.width() < width / columns * 2]
    wide = [box for box in boxes if not box.empty() and box.width() > width / 2 and box.height() < height / rows * 2]
    if not tall or not wide:
        fail(f"no strap or rail in {path} to place it")
    x = statistics.median((box.left + box.right) / 2 for box in tall)
    y = statistics.median((box.bottom + box.top) / 2 for box in wide)
    column = int(x // (width / columns))
    row = int(y // (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} falls at x {x:.2f} um, y {y:.2f} um, off the {columns} by {rows} grid")
    return column, row


# Place a window again from the middle of the markers in its DRC report
def marker_window(path, width, height, columns, rows):
    report = path[:-len(".gds")] + ".lyrdb"
    try:
        with open(report) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read the report of {path}: {error}")
    points = [(float(x), float(y)) for x, y in re.findall(r"\((-?[0-9.]+),(-?[0-9.]+)[;)]", text)]
    if not points:
        return None
    x = statistics.median(point[0] for point in points)
    y = statistics.median(point[1] for point in points)
    return int(x // (width / columns)), int(y // (height / rows))


# Name a window by column from the west and row from the south
def name_of(window):
    column, row = window
    return f"c{column:02d}r{row:02d}"


# Print names eight to a line, sorted by column and then row
def print_names(run, windows):
    names = sorted(name_of(window) for window in windows)
    print(f"drc_windows: {run}: names")
    for start in range(0, len(names), 8):
        print("   " + " ".join(names[start:start + 8]))


# Count the signal wire pieces of a DEF in each window, by the first point of each
# ROUTED or NEW statement of its nets section
def wire_counts(path, width, height, columns, rows):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not units or not start or end < 0:
        fail(f"no units or nets section in {path}")
    scale = float(units.group(1))
    counts = {}
    for x, y in re.findall(r"(?:ROUTED|NEW) \S+ (?:\S+ )*?\( (-?\d+) (-?\d+)", text[start.end():end]):
        place = (int(int(x) / scale // (width / columns)), int(int(y) / scale // (height / rows)))
        counts[place] = counts.get(place, 0) + 1
    if not counts:
        fail(f"no routed signal wire in {path}")
    return counts


# List the windows that no run covered, with their signal wire pieces
def print_never(first_run, counts, columns, rows):
    never = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in first_run]
    print(f"drc_windows: {len(never)} windows never drawn, with their signal wire pieces")
    for start in range(0, len(never), 6):
        print("   " + "  ".join(f"{name_of(window)} {counts.get(window, 0):5d}" for window in never[start:start + 6]))
    if never:
        most = max(never, key=lambda window: counts.get(window, 0))
        drawn = sorted(counts.get(window, 0) for window in first_run)
        print(f"drc_windows: the most wired window never drawn is {name_of(most)} with {counts.get(most, 0)} pieces;"
              f" drawn windows hold {drawn[0]} to {drawn[-1]}, median {statistics.median(drawn):.0f}")


# Windows that hold a wire or via of the named nets, from every point of their
# ROUTED and NEW statements and the segments between them
def changed_windows(path, nets, width, height, columns, rows):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not units or not start or end < 0:
        fail(f"no units or nets section in {path}")
    scale = float(units.group(1))
    windows = {}
    found = set()
    for match in re.finditer(r"^ *- (\S+)(.*?);\n", text[start.end():end], flags=re.MULTILINE | re.DOTALL):
        name = match.group(1).replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", statement):
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                points.append((x, y))
            for index, (x0, y0) in enumerate(points):
                x1, y1 = points[min(index + 1, len(points) - 1)]
                for column in range(int(min(x0, x1) // (width / columns)), int(max(x0, x1) // (width / columns)) + 1):
                    for row in range(int(min(y0, y1) // (height / rows)), int(max(y0, y1) // (height / rows)) + 1):
                        windows.setdefault((column, row), set()).add(name)
    missing = sorted(set(nets) - found)
    if missing:
        fail(f"{len(missing)} changed nets are not in {path}, first {missing[0]}")
    return windows


# Draw the grid north up, each window marked with the first run that covered it
def print_map(first_run, columns, rows):
    print("drc_windows: first run to cover each window, north up, '.' never")
    print("       " + " ".join(f"{column:02d}"[-1] for column in range(columns)))
    for row in reversed(range(rows)):
        marks = [first_run.get((column, row), ".") for column in range(columns)]
        print(f"   r{row:02d} " + " ".join(str(mark) for mark in marks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=[15, 21], metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--names", action="store_true", help="name each run's windows, such as c03r17")
    parser.add_argument("--map", action="store_true", help="draw the grid with the run that first covered each window")
    parser.add_argument("--markers", action="store_true", help="check each place against the markers of the window's report")
    parser.add_argument("--def", dest="layout", help="list the windows never drawn with their signal wire pieces in this DEF")
    parser.add_argument("--changed", help="with --def, the changed nets, one a line: fail unless each window that holds their wiring was drawn")
    arguments = parser.parse_args()
    width, height = arguments.die
    columns, rows = arguments.grid

    # Place every window of every run
    first_run = {}
    for number, run in enumerate(arguments.runs, start=1):
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            fail(f"no window GDS in {run}/drc")
        print(f"drc_windows: {run}: placing {len(paths)} windows")
        places = {path: window_of(path, width, height, columns, rows) for path in paths}
        windows = set(places.values())
        if len(windows) != len(paths):
            fail(f"{len(paths)} windows in {run} fall on {len(windows)} places of the grid")

        # Compare with the markers, where the report has any
        if arguments.markers:
            unmarked = 0
            for path, place in places.items():
                marked = marker_window(path, width, height, columns, rows)
                if marked is None:
                    unmarked += 1
                elif marked != place:
                    fail(f"{path} is placed at {name_of(place)}, its markers at {name_of(marked)}")
            if unmarked == len(paths):
                fail(f"no marker in any report of {run} to check the places against")
            print(f"drc_windows: {run}: {len(paths) - unmarked} places agree with their markers, {unmarked} windows have none")

        new = windows - first_run.keys()
        for window in new:
            first_run[window] = number
        print(f"drc_windows: {run}: {len(windows)} windows, {len(new)} not in an earlier run")
        if arguments.names:
            print_names(run, windows)

    # Sum up the draws
    if arguments.map:
        print_map(first_run, columns, rows)
    if arguments.layout:
        print_never(first_run, wire_counts(arguments.layout, width, height, columns, rows), columns, rows)
    print(f"drc_windows: {len(first_run)} of the die's {columns * rows} windows covered")

    # Windows with changed shapes, drawn and undrawn
    if arguments.changed:
        if not arguments.layout:
            fail("--changed needs --def")
        nets = {line.strip() for line in open(arguments.changed) if line.strip()}
        windows = changed_windows(arguments.layout, nets, width, height, columns, rows)
        undrawn = sorted(window for window in windows if window not in first_run)
        print(f"drc_windows: {len(windows)} windows hold wiring of the {len(nets)} changed nets")
        for window in sorted(windows):
            state = f"drawn in run {first_run[window]}" if window in first_run else "never drawn"
            print(f"   {name_of(window)} {state:18s} {len(windows[window]):3d} nets")
        if undrawn:
            fail(f"{len(undrawn)} windows with changed wiring never drawn: {' '.join(name_of(window) for window in undrawn)}")
        print(f"drc_windows: every window with changed wiring was drawn")


if __name__ == "__main__":
    main()
