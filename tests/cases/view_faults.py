#!/usr/bin/env python3
"""View comparison fault cases"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))

from compare_views import open_groups, read_abstract  # noqa: E402
from liberty_text import group_after  # noqa: E402


# Text of one PIN block of a LEF, with its start and end
def pin_block(text, name):
    match = re.search(rf'^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n', text, flags=re.S | re.M)
    if not match:
        sys.exit(f"view faults: FAIL no pin {name} in the abstract")
    return match


def shift_rectangles(block, dx, dy):
    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
    return re.sub(r'RECT\s+([-0-9. ]+?)\s*;', moved, block)


# Two grant data pins next to each other along their edge, the lower first
def grant_pair(abstract):
    size = abstract["size"]
    pins = []
    for name, pin in abstract["pins"].items():
        if re.match(r'gnt\d+_data\[\d+\]$', name):
            x0, y0, x1, y1 = next(iter(pin["shapes"].values()))[0]
            vertical = x0 <= 0 or x1 >= size[0]
            pins.append(((x0 <= 0, x1 >= size[0], y0 <= 0), y0 if vertical else x0, name, vertical))
    if len(pins) < 2:
        sys.exit("view faults: FAIL fewer than two grant data pins in the abstract")
    pins.sort()
    for first, second in zip(pins, pins[1:]):
        if first[0] == second[0]:
            return first[2], second[2], first[3]
    sys.exit("view faults: FAIL no two grant data pins on one edge")


def abstract_faults(text, abstract, track):
    first, second, vertical = grant_pair(abstract)
    faults = {}

    # Grant pin one track along its edge
    block = pin_block(text, first)
    dx, dy = (0.0, track) if vertical else (track, 0.0)
    faults["grant_pin_moved"] = text[:block.start()] + shift_rectangles(block.group(), dx, dy) + text[block.end():]

    # Grant pin on another layer
    layered = re.sub(r'LAYER M4 ;', 'LAYER M6 ;', block.group()) if "LAYER M4" in block.group() \
        else re.sub(r'LAYER M5 ;', 'LAYER M3 ;', block.group())
    faults["grant_pin_layer"] = text[:block.start()] + layered + text[block.end():]

    # Two neighbouring grant pins trade places
    swapped = re.sub(re.escape(first), "@FIRST@", text)
    swapped = re.sub(re.escape(second), first, swapped)
    faults["grant_pins_swapped"] = swapped.replace("@FIRST@", second)

    # Grant pin renamed
    faults["grant_pin_renamed"] = text.replace(f"PIN {first}\n", f"PIN {first}_0\n").replace(f"END {first}\n", f"END {first}_0\n")

    # Outline one site wider
    size = re.search(r'SIZE ([0-9.]+) BY', text)
    faults["outline"] = text[:size.start(1)] + f"{float(size.group(1)) + 0.054:.3f}" + text[size.end(1):]

    # First open M7 group closed by an obstruction
    low, high = open_groups(abstract)[0]
    height = abstract["size"][1]
    m7 = re.search(r'^(\s*)LAYER M7 ;\n', text[text.index("  OBS"):], flags=re.M)
    at = text.index("  OBS") + m7.end()
    faults["m7_group_closed"] = text[:at] + f"     RECT  {float(low):.3f} 0 {float(high):.3f} {float(height):.3f} ;\n" + text[at:]

    # Supply pin with a strap fewer
    supply = pin_block(text, "VDD")
    strap = re.search(r'^\s*RECT [^\n]*\n', supply.group(), flags=re.M)
    faults["supply_strap_dropped"] = text[:supply.start() + strap.start()] + text[supply.start() + strap.end():]

    # Statement the reader does not know
    faults["unparsed_statement"] = text[:block.start()] + block.group().replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAMODEL OXIDE1 ;\n") + text[block.end():]
    return faults


# Timing groups of the pins matching a pattern, removed
def without_timing(text, pattern):
    cuts = []
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^)"]+)"?\s*\)\s*\{', text):
        if not re.match(pattern, pin.group(1)):
            continue
        body_start = pin.end()
        body = group_after(text, pin.end() - 1)
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            inner = group_after(body, timing.end() - 1)
            cuts.append((body_start + timing.start(), body_start + timing.end() + len(inner) + 1))
    if not cuts:
        sys.exit(f"view faults: FAIL no timing group on a pin matching {pattern}")
    for start, end in sorted(cuts, reverse=True):
        text = text[:start] + text[end:]
    return text


def liberty_faults(text):
    faults = {"grant_valid_arcs_dropped": without_timing(text, r'gnt\d+_valid$')}
    kind = re.search(r'\n\s*timing_type\s*:\s*rising_edge\s*;', text)
    faults["timing_type_dropped"] = text[:kind.start()] + text[kind.end():]
    return faults


def compare(lef, lib, options):
    command = [sys.executable, str(SCRIPTS / "compare_views.py"), "--lef", *lef, "--lib", *lib, *options]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "FAIL" in line]
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract to copy")
    parser.add_argument("lib", type=Path, help="Liberty view to copy")
    parser.add_argument("out", type=Path, help="folder for the faulty copies")
    parser.add_argument("--track", type=float, default=0.048, help="pin move in um, one M4 or M5 track")
    parser.add_argument("options", nargs=argparse.REMAINDER, help="options of the comparison, after --")
    args = parser.parse_args()
    options = [option for option in args.options if option != "--"]

    print(f"view faults: copies of {args.lef} and {args.lib} in {args.out}", flush=True)
    args.out.mkdir(parents=True, exist_ok=True)
    lef_text, lib_text = args.lef.read_text(), args.lib.read_text()
    abstract = read_abstract(args.lef)
    cases = [("unchanged", None, None)]
    cases += [(name, "lef", text) for name, text in abstract_faults(lef_text, abstract, args.track).items()]
    cases += [(name, "lib", text) for name, text in liberty_faults(lib_text).items()]
    cases.append(("missing_view", "lib", None))

    # The unchanged copy must pass and every fault must fail
    wrong = 0
    for name, kind, text in cases:
        lef_copy, lib_copy = args.out / f"{name}.lef", args.out / f"{name}.lib"
        lef_copy.write_text(text if kind == "lef" else lef_text)
        if kind == "lib" and text is None:
            lib_copy.unlink(missing_ok=True)
        else:
            lib_copy.write_text(text if kind == "lib" else lib_text)
        status, failures = compare((str(args.lef), str(lef_copy)), (str(args.lib), str(lib_copy)), options)
        expected = name == "unchanged"
        if (status == 0) != expected:
            wrong += 1
        verdict = "as expected" if (status == 0) == expected else "WRONG"
        reason = failures[0] if failures else "no FAIL line"
        print(f"view faults: {name}: comparison {'passed' if status == 0 else 'failed'}, {verdict} ({reason})", flush=True)
    if wrong:
        print(f"view faults: FAIL {wrong} of {len(cases)} cases gave the wrong verdict")
        sys.exit(1)
    print(f"view faults: PASS the unchanged copy passed and all {len(cases) - 1} faulty copies failed")


if __name__ == "__main__":
    main()
