#!/usr/bin/env python3
"""Differences between two releases' views"""

# Compares the pins of two abstracts, which must be equal, and the timing arcs of
# two Liberty views of the block, arc by arc at one point of their tables, and
# prints the arcs that moved most.

import argparse
import re
import sys

from liberty_text import group_after


# Pin blocks of a LEF abstract, by name
def lef_pins(path):
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', open(path).read(), flags=re.S | re.M):
        pins[match.group(1)] = " ".join(match.group(2).split())
    return pins


# Timing arcs of a Liberty view: (pin, related pin, timing type, table) to the
# table's value at one point, since two views may tabulate an arc on different
# indices. The point is 20 ps of every transition and 5 fF of load.
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0,
         "constrained_pin_transition": 20.0, "total_output_net_capacitance": 5.0}


def liberty_arcs(path):
    arcs = {}
    text = open(path).read()
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{', text):
        body = group_after(text, match.end() - 1)
        variables = re.findall(r'variable_\d\s*:\s*(\w+)', body)
        templates[match.group(1)] = (variables, indices(body))
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^)"]+)"?\s*\)\s*\{', text):
        body = group_after(text, pin.end() - 1)
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            timing_body = group_after(body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing_body)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', timing_body)
            for table in re.finditer(r'\b(\w+)\s*\(\s*"?(\w*)"?\s*\)\s*\{', timing_body):
                table_body = group_after(timing_body, table.end() - 1)
                values = re.search(r'values\s*\(([^;]*)\)\s*;', table_body)
                if not values:
                    continue
                variables, template_indices = templates.get(table.group(2), ([], []))
                own = indices(table_body)
                axes = own if own else template_indices
                numbers = [float(number) for number in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', values.group(1))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "", table.group(1))
                arcs[key] = value_at(numbers, axes, [POINT.get(variable, 0.0) for variable in variables])
    return arcs


def indices(body):
    return [[float(number) for number in index.split(",")] for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]


# Linear interpolation in one or two dimensions, extended past the last index
def value_at(numbers, axes, point):
    def weights(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= x) - 1))
        fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
        return [(low, 1.0 - fraction), (low + 1, fraction)]
    if not axes:
        return numbers[0]
    if len(axes) == 1:
        return sum(weight * numbers[index] for index, weight in weights(axes[0], point[0]))
    columns = len(axes[1])
    return sum(w1 * w2 * numbers[i * columns + j]
               for i, w1 in weights(axes[0], point[0]) for j, w2 in weights(axes[1], point[1]))


INTERNAL_ARCS = ("minimum_period", "min_pulse_width")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lib", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--show", type=int, default=10, help="largest changes to print")
    parser.add_argument("--max-port-move", type=float, help="largest move in ps of any port arc")
    arguments = parser.parse_args()
    failed = False

    # Pins must not change
    before, after = (lef_pins(path) for path in arguments.lef)
    if not before:
        sys.exit(f"compare_views: FAIL no pin in {arguments.lef[0]}")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print(f"compare_views: {len(before)} pins, {len(changed)} differ")
    for name in changed[:arguments.show]:
        print(f"compare_views: pin {name} differs")
    failed |= bool(changed)

    # Arcs: the same set, and how far each table moved
    before, after = (liberty_arcs(path) for path in arguments.lib)
    if not before:
        sys.exit(f"compare_views: FAIL no timing arc in {arguments.lib[0]}")
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        print(f"compare_views: FAIL {len(only)} arcs are in one view only, first {only[0]}")
        failed = True
    moves = []
    for key in sorted(set(before) & set(after)):
        change = after[key] - before[key]
        if change != 0:
            moves.append((abs(change), change, key))
    moves.sort(reverse=True)
    print(f"compare_views: {len(before)} arc tables, {len(moves)} moved")
    for _, change, key in moves[:arguments.show]:
        print(f"compare_views: {change:+.2f} in {' / '.join(key)}")

    # Port arcs: every arc but the clock's own period and pulse-width limits
    if arguments.max_port_move is not None:
        port_moves = [move for move in moves if move[2][2] not in INTERNAL_ARCS]
        ports = sum(1 for key in before if key[2] not in INTERNAL_ARCS)
        if ports == 0:
            sys.exit(f"compare_views: FAIL no port arc in {arguments.lib[0]}")
        largest = port_moves[0] if port_moves else (0.0, 0.0, ("none",))
        line = f"{ports} port arc tables, largest move {largest[1]:+.2f} ps in {' / '.join(largest[2])}"
        if largest[0] > arguments.max_port_move:
            print(f"compare_views: FAIL {line}, over {arguments.max_port_move} ps")
            failed = True
        else:
            print(f"compare_views: {line}, within {arguments.max_port_move} ps")
    print("compare_views: FAIL" if failed else "compare_views: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
