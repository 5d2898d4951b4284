#!/usr/bin/env python3
"""Power figures of a sign-off run"""

# Sign-off gives the leakage of the whole block, which is almost all SRAM leakage.
# The standard cells' share is that total less each SRAM's leakage from its Liberty.

import argparse
import json
import re
import sys


def fail(message):
    print(f"power_figures: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the number of SRAMs")
    parser.add_argument("--lib", required=True, help="SRAM Liberty at the power corner")
    parser.add_argument("--macro", default="fakeram_256x128")
    arguments = parser.parse_args()

    # Read the power check's figures
    try:
        with open(arguments.report) as file:
            report = json.load(file)
        figures = report["checks"]["power"]["figures"]
        status = report["checks"]["power"]["status"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power figures in {arguments.report}: {error}")
    values = {}
    for name in ("power_mw", "clock_power_mw", "leakage_power_mw", "macro_power_mw"):
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            fail(f"{arguments.report} has no figure {name}")
        values[name] = figures[name]["value"]

    # Read the SRAM's leakage and count the SRAMs
    try:
        with open(arguments.lib) as file:
            liberty = file.read()
        with open(arguments.layout) as file:
            layout = file.read()
    except OSError as error:
        fail(str(error))
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(nW|uW|mW)"?', liberty)
    cell = re.search(rf"cell\s*\(\s*\"?{arguments.macro}\"?\s*\)\s*\{{.*?cell_leakage_power\s*:\s*([0-9.eE+-]+)", liberty, re.S)
    if not unit or not cell:
        fail(f"no leakage unit or cell_leakage_power of {arguments.macro} in {arguments.lib}")
    scale = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
    sram_mw = float(cell.group(1)) * scale
    count = len(re.findall(rf"^\s*-\s+\S+\s+{arguments.macro}\b", layout, re.M))
    if count == 0:
        fail(f"no {arguments.macro} in {arguments.layout}")

    # Print the figures
    cells_uw = (values["leakage_power_mw"] - count * sram_mw) * 1000
    print(f"power_figures: {arguments.report}, power check {status}")
    print(f"power_figures: total {values['power_mw']:.2f} mW, clock {values['clock_power_mw']:.3f} mW, "
          f"SRAMs {values['macro_power_mw']:.2f} mW")
    print(f"power_figures: leakage {values['leakage_power_mw'] * 1000:.1f} uW, of which {count} SRAMs "
          f"{count * sram_mw * 1000:.1f} uW and standard cells {cells_uw:.2f} uW")
    if cells_uw < 0:
        fail("the SRAMs' leakage exceeds the total")
    print("PASS")


if __name__ == "__main__":
    main()
