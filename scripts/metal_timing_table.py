#!/usr/bin/env python3
"""Changed-path slack of two layouts"""

import argparse
import re
import sys


def read_log(path):
    values = {}
    for line in open(path):
        if line.startswith("metal_timing: FAIL"):
            sys.exit(f"metal_timing: FAIL {path}: {line.strip()}")
        match = re.match(r"metal_timing: (endpoint|through) (\S+) (slack_max|slack_min) (-?[0-9.]+|INF)", line)
        if match:
            values[(match.group(1), match.group(2))] = match.group(4)
    if not values:
        sys.exit(f"metal_timing: FAIL no slack read from {path}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-setup", required=True)
    parser.add_argument("--after-setup", required=True)
    parser.add_argument("--before-hold", required=True)
    parser.add_argument("--after-hold", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    tables = [read_log(path) for path in (arguments.before_setup, arguments.after_setup,
                                          arguments.before_hold, arguments.after_hold)]
    keys = sorted(set(tables[1]) | set(tables[3]))
    lines = [f"{'path':<54} {'2.1 SS':>8} {'2.2 SS':>8} {'2.1 FF':>8} {'2.2 FF':>8}"]
    worst = {"setup": None, "hold": None}
    for key in keys:
        row = [table.get(key, "-") for table in tables]
        label = ("to " if key[0] == "endpoint" else "through ") + key[1].replace("\\", "")
        lines.append(f"{label:<54} " + " ".join(f"{value:>8}" for value in row))
        for name, value in (("setup", row[1]), ("hold", row[3])):
            if value in ("-", "INF"):
                continue
            if worst[name] is None or float(value) < worst[name]:
                worst[name] = float(value)
    missing = [key for key in keys if key[0] == "endpoint" and ("-" in (tables[1].get(key, "-"), tables[3].get(key, "-")))]
    lines.append(f"worst 2.2 setup slack at SS {worst['setup']} ps, hold slack at FF {worst['hold']} ps")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing or worst["setup"] is None or worst["hold"] is None:
        sys.exit(f"metal_timing: FAIL {len(missing)} endpoints without a slack in 2.2")
    if worst["setup"] < 0 or worst["hold"] < 0:
        sys.exit("metal_timing: FAIL a changed path misses timing")
    print(f"metal_timing: PASS, {len(keys)} paths, table in {arguments.output}")


if __name__ == "__main__":
    main()
