#!/usr/bin/env python3
"""Restricted ASAP7 cell list"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "RVT", "SLVT")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Library groups that the flow reads, with the release date of each
GROUPS = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SEQ", "220123"),
    ("SIMPLE", "211120"),
)

BANNED_FAMILIES = (
    "AO33", "AOI33", "OA33", "OAI33",
    "AO333", "AOI333", "OA333", "OAI333",
    "NAND4", "NOR4",
)
BANNED_DRIVES = ("p25", "p33")

# Flop and clock-gate families, for netlists read without Liberty
FLOP_FAMILIES = ("DFF", "SDF", "ASYNC_DFF")
CLOCK_GATE_FAMILIES = ("ICG",)

CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9_]+?)x(?P<drive>[0-9a-zA-Z]+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")


def split_name(name):
    """Return (family, drive, vt tag) of an ASAP7 cell name, or None."""
    match = CELL_NAME.match(name)
    if not match:
        return None
    return match.group("family"), match.group("drive"), match.group("vt")


def kind_from_name(name):
    parts = split_name(name)
    if parts is None:
        return "other"
    family = parts[0]
    if family.startswith(CLOCK_GATE_FAMILIES):
        return "clock_gate"
    if family.startswith(FLOP_FAMILIES):
        return "flop"
    return "other"


def banned_reason(name, kind=None):
    """Why a cell is off the restricted list, or None if it may be used."""
    parts = split_name(name)
    if parts is None:
        return None
    family, drive, vt = parts
    if kind is None:
        kind = kind_from_name(name)
    if family in BANNED_FAMILIES:
        return family + " family"
    if drive in BANNED_DRIVES:
        return "drive 0." + drive[1:]
    if vt == "SL" and kind == "flop":
        return "SLVT flip-flop"
    if vt == "SL" and kind == "clock_gate":
        return "SLVT clock gate"
    return None


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


BRACE_TOKENS = re.compile(r'/\*.*?\*/|"[^"]*"|[{}]', re.S)


def group_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace, skipping comments and strings."""
    depth = 0
    for token in BRACE_TOKENS.finditer(text, open_brace):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise ValueError("unbalanced braces")


CELL_GROUP = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{', re.M)
FLOP_GROUP = re.compile(r"^\s*(ff|ff_bank)\s*\(", re.M)
CLOCK_GATE_ATTRIBUTE = re.compile(r"^\s*clock_gating_integrated_cell\s*:", re.M)


def liberty_kind(body):
    if CLOCK_GATE_ATTRIBUTE.search(body):
        return "clock_gate"
    if FLOP_GROUP.search(body):
        return "flop"
    return "other"


def restrict_liberty(text):
    """Return the text without banned cells, the removed names and the kept names."""
    pieces = []
    removed = []
    kept = []
    last = 0
    for match in CELL_GROUP.finditer(text):
        if match.start() < last:
            continue
        name = match.group(1)
        end = group_end(text, match.end() - 1)
        kind = liberty_kind(text[match.end():end])
        if kind != kind_from_name(name):
            raise ValueError(f"{name}: Liberty says {kind}, the name says {kind_from_name(name)}")
        if banned_reason(name, kind):
            line_start = text.rfind("\n", 0, match.start()) + 1
            pieces.append(text[last:line_start])
            last = end
            if text.startswith("\n", last):
                last += 1
            removed.append(name)
        else:
            kept.append(name)
    pieces.append(text[last:])
    return "".join(pieces), removed, kept


def restrict_lef(text, banned):
    """Drop MACRO ... END blocks of banned cells; return the text and the removed names."""
    lines = text.splitlines(keepends=True)
    out = []
    removed = []
    skipping = None
    for line in lines:
        words = line.split()
        if skipping is None and len(words) == 2 and words[0] == "MACRO" and words[1] in banned:
            skipping = words[1]
            removed.append(skipping)
            continue
        if skipping is not None:
            if len(words) == 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        out.append(line)
    if skipping is not None:
        raise ValueError(f"MACRO {skipping} has no END")
    return "".join(out), removed


def liberty_sources(platform, corner, vt):
    for group, date in GROUPS:
        base = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
        source = base if base.exists() else base.with_name(base.name + ".gz")
        if not source.exists():
            raise FileNotFoundError(base)
        yield source, base.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--out", required=True, type=Path, help="folder for lib/ and lef/")
    args = parser.parse_args()

    banned = set()
    families_seen = set()
    drives_seen = set()
    total = 0

    # Restrict every Liberty file
    for corner in CORNERS:
        folder = args.out / "lib" / corner
        folder.mkdir(parents=True, exist_ok=True)
        for vt in VTS:
            for source, name in liberty_sources(args.platform, corner, vt):
                text, removed, kept = restrict_liberty(read_text(source))
                for cell in kept:
                    if banned_reason(cell):
                        raise SystemExit(f"error: {cell} kept in {name}")
                (folder / name).write_text(text)
                banned.update(removed)
                total += len(removed)
                for cell in removed:
                    family, drive, _ = split_name(cell)
                    families_seen.add(family)
                    drives_seen.add(drive)
                print(f"lib/{corner}/{name}: removed {len(removed)} of {len(removed) + len(kept)} cells")

    # Stop if a rule matched nothing, since the kit would then differ from what the rules expect
    missing = [family for family in BANNED_FAMILIES if family not in families_seen]
    missing += ["x" + drive for drive in BANNED_DRIVES if drive not in drives_seen]
    if missing:
        raise SystemExit(f"error: no cell removed for {', '.join(missing)}")

    # Restrict the cell LEF of each Vt
    lef_folder = args.out / "lef"
    lef_folder.mkdir(parents=True, exist_ok=True)
    for vt in VTS:
        tag = VT_TAGS[vt]
        source = args.platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        expected = {cell for cell in banned if cell.endswith("_ASAP7_75t_" + tag)}
        text, removed = restrict_lef(source.read_text(), expected)
        if set(removed) != expected:
            absent = sorted(expected - set(removed))
            raise SystemExit(f"error: {source.name} lacks {', '.join(absent)}")
        (lef_folder / source.name).write_text(text)
        print(f"lef/{source.name}: removed {len(removed)} macros")

    # List what was removed, for the cell report and the reader
    listing = args.out / "removed_cells.txt"
    listing.write_text("".join(f"{cell}\t{banned_reason(cell)}\n" for cell in sorted(banned)))
    print(f"restricted kit: {len(banned)} distinct cells removed, {total} Liberty entries, list in {listing}")


if __name__ == "__main__":
    main()
