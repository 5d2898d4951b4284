#!/usr/bin/env python3
"""Abstract LEF check of the reserved M7 groups"""

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
GROUP_LAYER = "M7"
REPORTED = 10


class LefError(Exception):
    pass


class Tokens:
    """LEF words with their line numbers, comments dropped."""

    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.words = []
        for match in TOKEN.finditer(text):
            word = match.group()
            if not word.startswith("#"):
                self.words.append((word, text.count("\n", 0, match.start()) + 1))
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def line(self):
        if self.done():
            return self.words[-1][1] if self.words else 0
        return self.words[self.position][1]

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        if self.done():
            self.fail("unexpected end of file")
        return self.words[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.position -= 1
            self.fail(f"expected {word}, found {found}")

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Skip to END name, for blocks whose content is not judged."""
        while True:
            word = self.take()
            if word == "END" and not self.done() and self.peek() == name:
                self.take()
                return


def number(tokens, word):
    try:
        return Fraction(word)
    except ValueError:
        tokens.fail(f"expected a number, found {word}")


def read_tech(path):
    """Routing layers in stack order and the pitch of the group layer."""
    tokens = Tokens(path)
    routing = []
    pitch = None
    while not tokens.done():
        word = tokens.take()
        if word == "LAYER":
            name = tokens.take()
            kind = None
            while True:
                word = tokens.take()
                if word == "END" and tokens.peek() == name:
                    tokens.take()
                    break
                if word in ("TYPE", "PITCH"):
                    values = tokens.statement()
                    if not values:
                        tokens.fail(f"{word} of layer {name} has no value")
                    if word == "TYPE":
                        kind = values[0]
                    elif name == GROUP_LAYER:
                        pitch = number(tokens, values[0])
            if kind == "ROUTING":
                routing.append(name)
        elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            tokens.skip_block(tokens.take())
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(word)
        elif word == "END":
            tokens.take()
        else:
            tokens.position -= 1
            tokens.statement()
    if GROUP_LAYER not in routing:
        raise LefError(f"{path}: no routing layer {GROUP_LAYER}")
    if pitch is None or pitch <= 0:
        raise LefError(f"{path}: layer {GROUP_LAYER} has no pitch")
    return routing, pitch


def read_geometry(tokens, owner, shapes):
    """Rectangles of a PORT or OBS up to its END, as (layer, owner, x0, y0, x1, y1)."""
    layer = None
    while True:
        word = tokens.take()
        if word == "END":
            return
        if word == "LAYER":
            values = tokens.statement()
            if not values:
                tokens.fail("LAYER without a name")
            layer = values[0]
        elif word == "RECT":
            line = tokens.line()
            values = tokens.statement()
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                tokens.fail(f"RECT with {len(values)} coordinates")
            if layer is None:
                tokens.fail("RECT before any LAYER")
            x0, y0, x1, y1 = (number(tokens, value) for value in values)
            shapes.append((layer, owner, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), line))
        elif word in ("WIDTH", "CLASS", "DESIGNRULEWIDTH"):
            tokens.statement()
        else:
            tokens.fail(f"{word} in {owner} can't be judged, only RECT")


def read_abstract(path):
    """Outline and every pin and obstruction rectangle of the one macro."""
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        word = tokens.take()
        if word == "MACRO":
            macros.append(read_macro(tokens))
        elif word == "END":
            tokens.take()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        else:
            tokens.position -= 1
            tokens.statement()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    return macros[0]


def read_macro(tokens):
    name = tokens.take()
    macro = {"name": name, "size": None, "shapes": [], "pins": 0}
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            break
        if word == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                tokens.fail("SIZE is not W BY H")
            macro["size"] = (number(tokens, values[0]), number(tokens, values[2]))
        elif word == "ORIGIN":
            values = tokens.statement()
            if len(values) != 2 or any(number(tokens, value) != 0 for value in values):
                tokens.fail("ORIGIN other than 0 0 is not handled")
        elif word == "PIN":
            read_pin(tokens, macro)
        elif word == "OBS":
            read_geometry(tokens, "OBS", macro["shapes"])
        else:
            tokens.statement()
    if macro["size"] is None:
        tokens.fail(f"macro {name} has no SIZE")
    return macro


def read_pin(tokens, macro):
    name = tokens.take()
    macro["pins"] += 1
    while True:
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            return
        if word == "PORT":
            read_geometry(tokens, f"pin {name}", macro["shapes"])
        else:
            tokens.statement()


def floorplan_value(text, name):
    match = re.search(rf"^\s*variable\s+{name}\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise LefError(f"no 'variable {name}' in the floorplan geometry")
    return Fraction(match.group(1))


def free_pieces(start, end, blocked):
    """Parts of [start, end] that no blocked interval touches."""
    pieces = []
    position = start
    for low, high in sorted(blocked):
        if high <= position or low >= end:
            continue
        if low > position:
            pieces.append((position, low))
        position = max(position, high)
    if position < end:
        pieces.append((position, end))
    return pieces


def microns(value):
    return f"{float(value):.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract LEF of the block")
    parser.add_argument("--tech", required=True, type=Path, help="technology LEF")
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan geometry with the M7 group width and pitch")
    args = parser.parse_args()

    print(f"check_lef: {args.lef}")
    try:
        routing, track_pitch = read_tech(args.tech)
        geometry = args.floorplan.read_text()
        group_width = floorplan_value(geometry, "m7_group_width")
        group_pitch = floorplan_value(geometry, "m7_group_pitch")
        macro = read_abstract(args.lef)
    except (LefError, OSError) as error:
        print(f"check_lef: FAIL {error}")
        sys.exit(1)

    width, height = macro["size"]
    shapes = macro["shapes"]
    print(f"check_lef: macro {macro['name']} {microns(width)} x {microns(height)} um, "
          f"{macro['pins']} pins, {len(shapes)} rectangles")

    # Groups from the west edge, as the layout places them
    groups = []
    x = Fraction(0)
    while x < width:
        groups.append((x, min(x + group_width, width)))
        x += group_pitch
    print(f"check_lef: {len(groups)} groups of {microns(group_width)} um on a {microns(group_pitch)} um pitch, "
          f"{GROUP_LAYER} pitch {microns(track_pitch)} um")

    failures = 0

    # An M7 pin or obstruction inside a group
    group_shapes = [shape for shape in shapes if shape[0] == GROUP_LAYER]
    if not group_shapes:
        print(f"check_lef: FAIL no {GROUP_LAYER} rectangle, so the abstract leaves the whole layer open")
        failures += 1
    intruders = 0
    for layer, owner, x0, y0, x1, y1, line in group_shapes:
        if y1 <= 0 or y0 >= height:
            continue
        for low, high in groups:
            if x0 < high and x1 > low:
                intruders += 1
                if intruders <= REPORTED:
                    print(f"check_lef: {owner} at x {microns(x0)} to {microns(x1)} (line {line}) "
                          f"lies in the group at {microns(low)} um")
                break
    if intruders:
        print(f"check_lef: FAIL {intruders} of {len(group_shapes)} {GROUP_LAYER} rectangles lie in a reserved group")
        failures += 1
    else:
        print(f"check_lef: pass none of {len(group_shapes)} {GROUP_LAYER} rectangles lies in a reserved group")

    # Tracks left open in the groups, against every track over the block
    blocked = [(x0, x1) for _, _, x0, y0, x1, y1, _ in group_shapes if y1 > 0 and y0 < height]
    tracks = int(width // track_pitch)
    kept = sum(int((high - low) // track_pitch)
               for group_low, group_high in groups
               for low, high in free_pieces(group_low, group_high, blocked))
    share = kept / tracks if tracks else 0.0
    if tracks == 0 or 3 * kept < tracks:
        print(f"check_lef: FAIL the open groups hold {kept} of {tracks} {GROUP_LAYER} tracks ({share:.3f}), under a third")
        failures += 1
    else:
        print(f"check_lef: pass the open groups hold {kept} of {tracks} {GROUP_LAYER} tracks ({share:.3f})")

    # Full covers on every other routing layer up to the highest one the abstract names
    named = {shape[0] for shape in shapes}
    highest = max((routing.index(layer) for layer in named if layer in routing), default=-1)
    uncovered = []
    for layer in routing[:highest + 1]:
        if layer == GROUP_LAYER:
            continue
        if not any(shape[0] == layer and shape[1] == "OBS" and shape[2] <= 0 and shape[3] <= 0
                   and shape[4] >= width and shape[5] >= height for shape in shapes):
            uncovered.append(layer)
    if uncovered:
        print(f"check_lef: FAIL no obstruction covers the whole block on {', '.join(uncovered)}")
        failures += 1
    else:
        covered = [layer for layer in routing[:highest + 1] if layer != GROUP_LAYER]
        print(f"check_lef: pass {', '.join(covered)} covered over the whole block")

    if failures:
        sys.exit(1)
    print("check_lef: all checks passed")


if __name__ == "__main__":
    main()
