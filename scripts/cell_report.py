#!/usr/bin/env python3
"""Netlist cell report"""

import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

from restricted_kit import banned_reason, split_name

# Cells that count neither as logic nor as SLVT
PHYSICAL_KINDS = (
    ("fill", re.compile(r"^FILLER(xp5)?_ASAP7_75t_")),
    ("decap", re.compile(r"^DECAPx\d+b?_ASAP7_75t_")),
    ("tap", re.compile(r"^TAPCELL(_WITH_FILLER)?_ASAP7_75t_")),
)

# Spare cells, by the instance names of the spare step (spare_gNN_KIND)
SPARE_NAME = re.compile(r"^spare_(?:g\d+_)?([A-Za-z]+?)\d*$")

# Buffers that the layout adds, known by the instance names that each step gives them
ADDED_KINDS = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree buffers", re.compile(r"^(clkbuf_\w+|clkload\d+)$")),
)

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d[\d_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<punct>[^\sA-Za-z0-9_\\"])
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "logic", "parameter", "localparam", "defparam", "genvar",
}


class ReadError(Exception):
    pass


def physical_kind(cell):
    for kind, pattern in PHYSICAL_KINDS:
        if pattern.match(cell):
            return kind
    return None


def added_kind(instance):
    leaf = instance.rsplit("/", 1)[-1].lstrip("\\")
    for kind, pattern in ADDED_KINDS:
        if pattern.match(leaf):
            return kind
    return None


def spare_kind(instance):
    name = instance.replace("\\", "")
    if not name.startswith("spare_"):
        return None
    match = SPARE_NAME.match(name)
    return match.group(1) if match else name[len("spare_"):]


def line_finder(text):
    starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    return lambda offset: bisect.bisect_right(starts, offset)


def read_modules(path):
    """Return {module: [(cell, instance)]} from a structural netlist; stop on any other statement."""
    text = path.read_text()
    line_of = line_finder(text)
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "comment":
            continue
        if current is None:
            if kind == "name" and value == "module":
                current = ""
            continue
        if current == "":
            current = value
            modules[current] = []
            statement = [("module", match.start())]
            continue
        if kind == "name" and value == "endmodule":
            if statement:
                raise ReadError(f"{path}:{line_of(statement[0][1])}: statement without a semicolon before endmodule")
            current = None
            continue
        if value == ";":
            instance = read_statement(statement, path, line_of)
            if instance:
                modules[current].append(instance)
            statement = []
            continue
        statement.append((value, match.start()))
    if current is not None:
        raise ReadError(f"{path}: module {current or '(unnamed)'} has no endmodule")
    return modules


def read_statement(statement, path, line_of):
    """(cell, instance) of an instantiation, None for a declaration; anything else can't be read."""
    words = [word for word, _ in statement]
    if not words or words[0] in DECLARATIONS or words[0] == "module":
        return None
    where = f"{path}:{line_of(statement[0][1])}"
    name = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
    position = 1
    if len(words) > 1 and words[1] == "#":
        depth = 0
        for position in range(2, len(words)):
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            if depth == 0:
                break
        position += 1
    if not name.match(words[0]) or position + 1 >= len(words) or not name.match(words[position]) \
            or words[position + 1] not in ("(", "[") or words[-1] != ")":
        raise ReadError(f"{where}: can't read '{' '.join(words[:6])}' as an instance")
    return words[0], words[position]


def flatten(modules, top, path=(), prefix="", leaves=None):
    """Every leaf cell under top as (cell, hierarchical instance name)."""
    if leaves is None:
        leaves = []
    if top in path:
        raise ReadError(f"module {top} instantiates itself")
    for cell, instance in modules[top]:
        if cell in modules:
            flatten(modules, cell, path + (top,), f"{prefix}{instance}/", leaves)
        else:
            leaves.append((cell, prefix + instance))
    return leaves


def find_top(modules, name):
    if name:
        if name not in modules:
            raise ReadError(f"no module {name}")
        return name
    used = {cell for body in modules.values() for cell, _ in body}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise ReadError(f"name the top with --top, candidates: {', '.join(tops) or 'none'}")
    return tops[0]


def read_def(path):
    """Design name and every component as (master, instance) from a DEF's COMPONENTS."""
    text = path.read_text()
    line_of = line_finder(text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not design or not header:
        raise ReadError(f"{path}: no DESIGN or COMPONENTS statement")
    end = re.compile(r"^\s*END\s+COMPONENTS\b", re.M).search(text, header.end())
    if not end:
        raise ReadError(f"{path}: COMPONENTS has no END COMPONENTS")
    components = []
    offset = header.end()
    for piece in text[header.end():end.start()].split(";"):
        words = piece.split()
        start = offset + len(piece) - len(piece.lstrip())
        offset += len(piece) + 1
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or (len(words) > 3 and words[3] != "+"):
            raise ReadError(f"{path}:{line_of(start)}: can't read '{' '.join(words[:5])}' as a component")
        components.append((words[2], words[1]))
    if len(components) != int(header.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {header.group(1)} and holds {len(components)}")
    return design.group(1), components


def compare(netlist, layout):
    """Masters whose counts differ between the netlist and the DEF. Physical cells count only
    where the netlist holds some, since the timing form leaves them all out."""
    with_physical = any(physical_kind(cell) for cell in netlist)
    differ = []
    for cell in sorted(set(netlist) | set(layout)):
        if physical_kind(cell) and not with_physical:
            continue
        if netlist[cell] != layout[cell]:
            differ.append((cell, netlist[cell], layout[cell]))
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, nargs="?", help="structural Verilog netlist")
    parser.add_argument("--def", dest="layout", type=Path, help="DEF whose COMPONENTS hold the fill, decap and tap cells too")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of logic cells, in percent")
    parser.add_argument("--output", type=Path, help="also write the report to this file")
    args = parser.parse_args()
    if not args.netlist and not args.layout:
        parser.error("give a netlist, a DEF or both")

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(failed):
        say("FAIL" if failed else "PASS")
        if args.output:
            args.output.write_text("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    # Read the netlist and the DEF; a line that can't be read stops the report
    failed = False
    netlist = layout = None
    try:
        if args.netlist:
            say(f"cell report: reading {args.netlist}")
            modules = read_modules(args.netlist)
            if not modules:
                raise ReadError(f"no module in {args.netlist}")
            top = find_top(modules, args.top)
            netlist = flatten(modules, top)
            say(f"top {top}: {len(netlist)} instances in the netlist")
        if args.layout:
            say(f"cell report: reading the components of {args.layout}")
            design, layout = read_def(args.layout)
            say(f"design {design}: {len(layout)} components in the DEF")
            if args.netlist and design != top:
                raise ReadError(f"the DEF is of {design}, the netlist of {top}")
    except (ReadError, OSError) as error:
        say(f"FAIL: {error}")
        finish(True)

    # Count from the DEF where there is one, since it holds every placed cell
    leaves = layout if layout is not None else netlist
    counts = Counter(cell for cell, _ in leaves)
    if netlist is not None and layout is not None:
        differ = compare(Counter(cell for cell, _ in netlist), counts)
        for cell, in_netlist, in_layout in differ[:10]:
            say(f"  {cell}: {in_netlist} in the netlist, {in_layout} in the DEF")
        if differ:
            say(f"FAIL: the netlist and the DEF differ on {len(differ)} masters")
            failed = True
        else:
            say("the netlist and the DEF hold the same logic cells")

    # Set the spare cells apart, since they are neither logic nor physical
    spares = {}
    spare_counts = Counter()
    for cell, instance in leaves:
        kind = spare_kind(instance)
        if kind:
            spares.setdefault(kind, Counter())[cell] += 1
            spare_counts[cell] += 1

    # Sort every instance into banned, physical, logic and other
    banned = Counter()
    logic = Counter()
    physical = {kind: Counter() for kind, _ in PHYSICAL_KINDS}
    other = Counter()
    for cell, number in counts.items():
        if banned_reason(cell):
            banned[cell] += number
        number -= spare_counts[cell]
        if number == 0:
            continue
        kind = physical_kind(cell)
        parts = split_name(cell)
        if kind:
            physical[kind][cell] += number
        elif parts is None:
            other[cell] += number
        else:
            logic[parts[2]] += number
    added = {kind: Counter() for kind, _ in ADDED_KINDS}
    for cell, instance in leaves:
        kind = added_kind(instance)
        if kind and not physical_kind(cell):
            added[kind][cell] += 1

    logic_cells = sum(logic.values())
    if logic_cells == 0:
        say("FAIL: no standard logic cell found, so the SLVT share can't be judged")
        finish(True)
    slvt_share = 100.0 * logic.get("SL", 0) / logic_cells

    # Print the figures
    say(f"logic cells {logic_cells} (LVT {logic.get('L', 0)}, RVT {logic.get('R', 0)}, SLVT {logic.get('SL', 0)})")
    say(f"spare cells {sum(spare_counts.values())}")
    for kind, masters in sorted(spares.items()):
        for cell, number in sorted(masters.items()):
            say(f"  {kind} {cell}: {number}")
    say(f"fill, decap and tap cells {sum(sum(masters.values()) for masters in physical.values())}"
        + ("" if layout is not None or any(physical.values()) else " (the netlist leaves them out, give --def)"))
    for kind, masters in list(physical.items()) + list(added.items()):
        say(f"{kind} {sum(masters.values())}")
        for cell, number in sorted(masters.items()):
            say(f"  {cell}: {number}")
    for cell, number in sorted(other.items()):
        say(f"other instance {cell}: {number}")
    say(f"banned cells {sum(banned.values())}")
    for cell, number in sorted(banned.items()):
        say(f"  {cell}: {number} ({banned_reason(cell)})")
    say(f"SLVT share {slvt_share:.2f}% (limit {args.max_slvt:g}%)")

    if banned:
        say("FAIL: the design holds cells that the restricted list removes")
        failed = True
    if slvt_share > args.max_slvt:
        say("FAIL: SLVT share above the limit")
        failed = True
    finish(failed)


if __name__ == "__main__":
    main()
