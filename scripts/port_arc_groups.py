#!/usr/bin/env python3
"""Port arcs and paths of two releases by port group"""

# Groups the port arcs of two Liberty views, or the port paths of two layouts written
# by port_paths.tcl, by port bus and kind, and prints for each group the mean and
# spread in each release, the mean move and how many moved by more than the bound.

import argparse
import collections
import re
import statistics
import sys

from compare_views import INTERNAL_ARCS, liberty_arcs, port_group


def lib_values(path):
    values = {}
    for (pin, _, kind, table), value in liberty_arcs(path).items():
        if kind in INTERNAL_ARCS:
            continue
        values[(pin, kind, table)] = ((port_group(pin), kind, table), value)
    return values


def path_values(path):
    values = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "direction", "edge", "register", "clock_ps", "path_ps"]:
            sys.exit(f"port_arc_groups: FAIL {path} is not a port path table")
        for number, line in enumerate(table, start=2):
            words = line.split()
            if len(words) != 6:
                sys.exit(f"port_arc_groups: FAIL {path} line {number} not parsed: {line.strip()}")
            port, direction, edge, _, clock, delay = words
            group = port_group(port)
            values[(port, edge, "clock")] = ((group, direction, "clock"), float(clock))
            values[(port, edge, "path")] = ((group, direction, "path"), float(delay))
    return values


def main():
    parser = argparse.ArgumentParser()
    inputs = parser.add_mutually_exclusive_group(required=True)
    inputs.add_argument("--lib", nargs=2, metavar=("BEFORE", "AFTER"))
    inputs.add_argument("--paths", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--bound", type=float, default=10.0, help="move in ps counted per group")
    arguments = parser.parse_args()

    # Values of both releases, keyed alike
    read = lib_values if arguments.lib else path_values
    before, after = (read(path) for path in (arguments.lib or arguments.paths))
    if not before or not after:
        sys.exit("port_arc_groups: FAIL no port arc or path in one of the inputs")
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"port_arc_groups: FAIL {len(only)} entries are in one input only, first {only[0]}")

    # Collect by group
    groups = collections.defaultdict(lambda: ([], []))
    for key, (group, value) in before.items():
        groups[group][0].append(value)
        groups[group][1].append(after[key][1])

    # Print a row a group
    print(f"{'group':44} {'n':>4} {'before':>14} {'after':>14} {'mean move':>9} {'largest':>8} {'over':>5}")
    total = over_total = 0
    for group in sorted(groups):
        old, new = groups[group]
        moves = [b - a for a, b in zip(old, new)]
        largest = max(moves, key=abs)
        over = sum(1 for move in moves if abs(move) > arguments.bound)
        total += len(moves)
        over_total += over
        print(f"{' / '.join(group):44} {len(moves):4} "
              f"{statistics.mean(old):7.1f} {statistics.pstdev(old):6.1f} "
              f"{statistics.mean(new):7.1f} {statistics.pstdev(new):6.1f} "
              f"{statistics.mean(moves):+9.1f} {largest:+8.1f} {over:5}")
    print(f"port_arc_groups: {total} entries in {len(groups)} groups, {over_total} moved by more than "
          f"{arguments.bound} ps (before and after: mean and standard deviation over the group, ps)")


if __name__ == "__main__":
    main()
