#!/usr/bin/env python3
"""Clock period of a speed grade"""

# The grade's design file and functional constraints are written from release
# 1.1's by changing the core clock's period and nothing else. Every line that
# is changed must match exactly once, so that an edit to the source file
# stops the build instead of leaving the old period in place.

import argparse
import re
import sys


def substitute(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"set_period: FAIL {what} matched {count} times, not once")
    return result


def frequency(period_ps):
    megahertz = 1e6 / period_ps
    if megahertz >= 1000:
        return f"{megahertz / 1000:.1f} GHz"
    return f"{megahertz:.0f} MHz"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["design", "sdc"], required=True)
    parser.add_argument("--period", type=float, required=True, help="ns for a design file, ps for constraints")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()

    period = f"{arguments.period:g}"
    if arguments.kind == "design":
        number = r"[0-9]+(?:\.[0-9]+)?"
        text = substitute(
            text,
            rf'(\{{"port": "clk", "period_ns": ){number}(, "target_ns": ){number}(\}})',
            rf"\g<1>{period}\g<2>{period}\g<3>",
            "the clk entry of the clocks list",
        )
        print(f"set_period: clk at {period} ns in {arguments.output}")
    else:
        text = substitute(text, r"^set core_period [0-9.]+$", f"set core_period {period}", "the core_period line")
        text = substitute(
            text,
            r"^# Create the core clock, [0-9.]+ [MG]Hz$",
            f"# Create the core clock, {frequency(arguments.period)}",
            "the core clock's comment",
        )
        print(f"set_period: core_clk at {period} ps in {arguments.output}")

    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
