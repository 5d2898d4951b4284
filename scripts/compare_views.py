#!/usr/bin/env python3
"""Differences between two releases' views"""

# Compares the pins of two abstracts, which must be equal, and the timing arcs of
# two Liberty views of the block, arc by arc at one point of their tables, and
# prints the arcs that moved most. With --abstract the whole abstract must be
# equal, and with --groups the port arcs are reported by port group.

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

from check_lef import LefError, Tokens, free_pieces, number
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


# Port buses, with the four request and grant ports taken together
def port_group(port):
    name = re.sub(r'\[\d+\]$', '', port)
    return re.sub(r'^(req|gnt)\d+_', r'\1*_', name)


# The whole abstract, read strictly: a statement that isn't understood fails
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


def read_abstract(path):
    tokens = Tokens(Path(path))
    abstract = {"statements": {}, "pins": {}, "file_order": [], "obstructions": {}, "macros": 0, "size": None}
    while not tokens.done():
        word = tokens.take()
        if word in HEADER_STATEMENTS:
            abstract["statements"][word] = tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                unit = tokens.take()
                abstract["statements"]["UNITS " + unit] = tokens.statement()
            tokens.take()
            tokens.expect("UNITS")
        elif word == "MACRO":
            read_macro(tokens, abstract)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
        else:
            tokens.position -= 1
            tokens.fail(f"{word} not parsed")
    if abstract["macros"] != 1:
        raise LefError(f"{path}: {abstract['macros']} macros, one expected")
    if abstract["size"] is None:
        raise LefError(f"{path}: the macro has no SIZE")
    return abstract


def read_macro(tokens, abstract):
    name = tokens.take()
    abstract["macros"] += 1
    abstract["statements"]["MACRO"] = [name]
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            return
        if word in MACRO_STATEMENTS:
            abstract["statements"][word] = tokens.statement()
            if word == "SIZE":
                values = abstract["statements"][word]
                if len(values) != 3 or values[1] != "BY":
                    tokens.fail("SIZE is not W BY H")
                abstract["size"] = (number(tokens, values[0]), number(tokens, values[2]))
        elif word == "PIN":
            pin = tokens.take()
            abstract["pins"][pin] = read_pin(tokens, pin)
            abstract["file_order"].append(pin)
        elif word == "OBS":
            for layer, rectangles in read_shapes(tokens, "OBS").items():
                abstract["obstructions"].setdefault(layer, []).extend(rectangles)
        else:
            tokens.position -= 1
            tokens.fail(f"{word} in macro {name} not parsed")


def read_pin(tokens, name):
    pin = {"shapes": {}}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            pin["shapes"] = {layer: sorted(rectangles) for layer, rectangles in pin["shapes"].items()}
            return pin
        if word in PIN_STATEMENTS:
            pin[word] = " ".join(tokens.statement())
        elif word == "PORT":
            for layer, rectangles in read_shapes(tokens, f"pin {name}").items():
                pin["shapes"].setdefault(layer, []).extend(rectangles)
        else:
            tokens.position -= 1
            tokens.fail(f"{word} in pin {name} not parsed")


def read_shapes(tokens, owner):
    shapes = collections.defaultdict(list)
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return shapes
        if word == "LAYER":
            values = tokens.statement()
            if len(values) != 1:
                tokens.fail(f"LAYER in {owner} not parsed")
            layer = values[0]
        elif word == "RECT":
            values = tokens.statement()
            if len(values) != 4 or layer is None:
                tokens.fail(f"RECT in {owner} not parsed")
            x0, y0, x1, y1 = (number(tokens, value) for value in values)
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            tokens.position -= 1
            tokens.fail(f"{word} in {owner} not parsed")


def microns(value):
    return f"{float(value):.3f}"


def shape_sizes(pin):
    return {layer: sorted((x1 - x0, y1 - y0) for x0, y0, x1, y1 in rectangles) for layer, rectangles in pin["shapes"].items()}


def place(pin):
    rectangles = [rectangle for layer in sorted(pin["shapes"]) for rectangle in pin["shapes"][layer]]
    if not rectangles:
        return None
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles))


# Signal pins along each edge of the outline, in order
def edge_order(abstract):
    width, height = abstract["size"]
    edges = collections.defaultdict(list)
    for name, pin in abstract["pins"].items():
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        for rectangles in pin["shapes"].values():
            for x0, y0, x1, y1 in rectangles:
                centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
                if x0 <= 0:
                    edges["west"].append((centre_y, name))
                elif x1 >= width:
                    edges["east"].append((centre_y, name))
                elif y0 <= 0:
                    edges["south"].append((centre_x, name))
                elif y1 >= height:
                    edges["north"].append((centre_x, name))
                else:
                    edges["inside"].append((centre_x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# M7 tracks left open between the obstructions, as x ranges over the whole height
def open_groups(abstract):
    width = abstract["size"][0]
    blocked = [(x0, x1) for x0, _, x1, _ in abstract["obstructions"].get("M7", [])]
    return free_pieces(0, width, blocked)


def compare_abstracts(before, after, show):
    differences = []

    # Outline, units and the macro's own statements
    for key in sorted(set(before["statements"]) | set(after["statements"])):
        old, new = before["statements"].get(key), after["statements"].get(key)
        if old != new:
            label = "outline" if key == "SIZE" else key
            differences.append(f"{label}: {' '.join(old or ['none'])} -> {' '.join(new or ['none'])}")

    # Every pin, supply pins included: name, kind, layer, shape and place
    for name in sorted(set(before["pins"]) | set(after["pins"])):
        old, new = before["pins"].get(name), after["pins"].get(name)
        kind = "supply pin" if (old or new).get("USE") in ("POWER", "GROUND") else "pin"
        if old is None or new is None:
            differences.append(f"{kind} {name} is only in the {'after' if old is None else 'before'} abstract")
            continue
        for statement in PIN_STATEMENTS:
            if old.get(statement) != new.get(statement):
                differences.append(f"{kind} {name} {statement} {old.get(statement)} -> {new.get(statement)}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            differences.append(f"{kind} {name} layer {' '.join(sorted(old['shapes']))} -> {' '.join(sorted(new['shapes']))}")
            continue
        if shape_sizes(old) != shape_sizes(new):
            differences.append(f"{kind} {name} shape differs")
        elif old["shapes"] != new["shapes"]:
            (x0, y0), (x1, y1) = place(old), place(new)
            differences.append(f"{kind} {name} moved from ({microns(x0)}, {microns(y0)}) to ({microns(x1)}, {microns(y1)})")

    # Order of the signal pins along each edge
    old_edges, new_edges = edge_order(before), edge_order(after)
    for edge in sorted(set(old_edges) | set(new_edges)):
        old, new = old_edges.get(edge, []), new_edges.get(edge, [])
        if old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            differences.append(f"pin order on the {edge} edge differs from position {first}: "
                               f"{' '.join(old[first:first + 2])} -> {' '.join(new[first:first + 2])}")

    # Obstructions by layer, with the M7 groups they leave open
    for layer in sorted(set(before["obstructions"]) | set(after["obstructions"])):
        old, new = (sorted(abstract["obstructions"].get(layer, [])) for abstract in (before, after))
        if old != new:
            differences.append(f"obstructions on {layer} differ: {len(old)} -> {len(new)} rectangles")
    old_groups, new_groups = open_groups(before), open_groups(after)
    if old_groups != new_groups:
        differences.append(f"open M7 groups differ: {len(old_groups)} -> {len(new_groups)}")

    signals = sum(1 for pin in before["pins"].values() if pin.get("USE") not in ("POWER", "GROUND"))
    print(f"compare_views: abstract of {signals} signal and {len(before['pins']) - signals} supply pins, "
          f"{sum(len(names) for names in old_edges.values())} pins on {len(old_edges)} edges, "
          f"{len(old_groups)} open M7 groups, {len(differences)} differences")
    if before["file_order"] != after["file_order"] and not differences:
        print("compare_views: the pin blocks are written in another order in the file, which no LEF reader depends on")
    for line in differences[:show]:
        print(f"compare_views: FAIL {line}")
    return differences


# Port arcs by port group and table, before and after, with the group's worst arc
def group_report(before, after, bound, signal_groups):
    groups = collections.defaultdict(list)
    for key in sorted(set(before) & set(after)):
        pin, _, kind, table = key
        if kind in INTERNAL_ARCS:
            continue
        groups[(port_group(pin), kind, table)].append((pin, before[key], after[key]))
    print(f"compare_views: {'group':40} {'n':>4} {'before':>14} {'after':>14} "
          f"{'worst before':>26} {'worst after':>26} {'mean move':>9} {'over':>5}")
    over_total = 0
    for group in sorted(groups):
        rows = groups[group]
        old = [row[1] for row in rows]
        new = [row[2] for row in rows]
        worst_old = max(rows, key=lambda row: row[1])
        worst_new = max(rows, key=lambda row: row[2])
        over = sum(1 for row in rows if abs(row[2] - row[1]) > bound)
        over_total += over
        print(f"compare_views: {' / '.join(group):40} {len(rows):4} "
              f"{statistics.mean(old):7.1f} {statistics.pstdev(old):6.1f} "
              f"{statistics.mean(new):7.1f} {statistics.pstdev(new):6.1f} "
              f"{worst_old[1]:7.1f} {worst_old[0]:>18} {worst_new[2]:7.1f} {worst_new[0]:>18} "
              f"{statistics.mean(new) - statistics.mean(old):+9.1f} {over:5}")
    arcs = sum(len(rows) for rows in groups.values())
    print(f"compare_views: {arcs} port arc tables in {len(groups)} groups, {over_total} moved by more than "
          f"{bound} ps (reported, no bound per arc; mean and standard deviation over the group, ps)")

    # A signal port group with no arc is a view that lost its timing
    covered = {group[0] for group in groups}
    empty = sorted(set(signal_groups) - covered)
    for group in empty:
        print(f"compare_views: FAIL port group {group} has no port arc")
    return bool(empty)


# Timing groups that the arc reader would pass over. The clock tree path groups of
# the clock pin are the only ones written without a related pin.
def unparsed_timing(path):
    problems = []
    text = open(path).read()
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^)"]+)"?\s*\)\s*\{', text):
        body = group_after(text, pin.end() - 1)
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            timing_body = group_after(body, timing.end() - 1)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', timing_body)
            related = re.search(r'related_pin\s*:', timing_body) or (kind and kind.group(1).endswith("clock_tree_path"))
            if not kind or not related or not re.search(r'values\s*\(([^;]*)\)\s*;', timing_body):
                problems.append(pin.group(1))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lib", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--show", type=int, default=10, help="largest changes to print")
    parser.add_argument("--abstract", action="store_true", help="compare the whole abstract, not only the pins")
    parser.add_argument("--groups", type=float, metavar="PS", help="report the port arcs by group, counting moves over PS")
    parser.add_argument("--no-arc", nargs="*", default=[], metavar="PORT", help="signal ports held constant in the views")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.lef + arguments.lib:
        if not Path(path).is_file():
            sys.exit(f"compare_views: FAIL no view {path}")

    # Pins must not change
    before, after = (lef_pins(path) for path in arguments.lef)
    if not before:
        sys.exit(f"compare_views: FAIL no pin in {arguments.lef[0]}")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print(f"compare_views: {len(before)} pins, {len(changed)} differ")
    for name in changed[:arguments.show]:
        print(f"compare_views: pin {name} differs")
    failed |= bool(changed)
    signal_groups = sorted({port_group(name) for name, text in before.items()
                            if "USE POWER" not in text and "USE GROUND" not in text and name not in arguments.no_arc})

    # The whole abstract: outline, pins, their order, supply pins and obstructions
    if arguments.abstract:
        try:
            abstracts = [read_abstract(path) for path in arguments.lef]
        except LefError as error:
            sys.exit(f"compare_views: FAIL {error}")
        failed |= bool(compare_abstracts(*abstracts, arguments.show))

    # Arcs: the same set, and how far each table moved
    if arguments.groups is not None:
        for path in arguments.lib:
            problems = unparsed_timing(path)
            if problems:
                sys.exit(f"compare_views: FAIL {len(problems)} timing groups of {path} not parsed, first in pin {problems[0]}")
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

    # Port arcs by group, reported without a bound per arc
    if arguments.groups is not None:
        failed |= group_report(before, after, arguments.groups, signal_groups)
    print("compare_views: FAIL" if failed else "compare_views: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
