#!/usr/bin/env python3
"""Power by register group and by unit"""

import argparse
import collections
import json
import re
import sys

from unit_cells import UNITS, PORT_UNITS, read_netlist, unit_of

# Register groups by instance name, first match wins
REGISTER_GROUPS = [
    ("request queue entries", r"^g_bank\[\d+\]\.u_bank\.queue_entry\["),
    ("grant FIFO entries", r"^g_bank\[\d+\]\.u_bank\.fifo_entry\["),
    ("modify and result registers", r"^g_bank\[\d+\]\.u_bank\.(modify_op|forward_select|result_entry|result_index)\b"),
    ("spare cells", r"^spare_"),
    ("other registers", r""),
]
GROUP_ORDER = [name for name, _ in REGISTER_GROUPS[:3]] + [
    "other registers", "clock tree buffers", "clock gates", "logic and repair buffers", "spare cells", "SRAMs"]
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clock_root_delay|clkload)")
SRAM_CELL = re.compile(r"^fakeram")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    """Instance power rows of the sign-off power check, in watts"""
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has an unknown header {header}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number} is not six fields: {line.strip()}")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f"{path} line {number} has a value that is not a number: {line.strip()}")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no instance")
    return rows


def group_of(name, cell):
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_BUFFER.match(name):
        return "clock tree buffers"
    if REGISTER_CELL.match(cell):
        return unit_of(name, REGISTER_GROUPS)
    return "logic and repair buffers"


def units_of_logic(netlist):
    """Unit of every instance, unnamed logic going to its nearest named load"""
    instances = read_netlist(netlist)
    unit = {}
    driver = {}
    outputs = {"Y", "YN", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
    for index, (master, name, connections) in enumerate(instances):
        if not name.startswith("_") and not CLOCK_BUFFER.match(name) and not name.startswith(("FILLER", "TAP", "PHY")):
            found = unit_of(name, UNITS)
            if found is not None:
                unit[index] = found
        for pin, nets in connections.items():
            if pin in outputs:
                for net in nets:
                    driver[net] = index
    frontier = collections.deque()
    for index in list(unit):
        master, name, connections = instances[index]
        for pin, nets in connections.items():
            if pin not in outputs:
                for net in nets:
                    if net in driver:
                        frontier.append((driver[net], unit[index]))
    text = open(netlist).read()
    for port in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
        found = unit_of(port, PORT_UNITS) or "configuration"
        for net, index in driver.items():
            if net == port or net.startswith(port + "["):
                frontier.append((index, found))
    while frontier:
        index, owner = frontier.popleft()
        if index in unit:
            continue
        unit[index] = owner
        master, name, connections = instances[index]
        for pin, nets in connections.items():
            if pin not in outputs:
                for net in nets:
                    if net in driver and driver[net] not in unit:
                        frontier.append((driver[net], owner))
    return {instances[index][1]: owner for index, owner in unit.items()}


def read_activity(path):
    """Toggle rate and duty of the SRAM clock and chip-enable pins"""
    found = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((g_bank\\\[(\d+)\\\]\.u_bank\.u_sram\.u_macro\.(clk|ce_in))\)" \{(\S+) (\S+)\}')
    clock_rate = None
    with open(path) as activity:
        for line in activity:
            if line.startswith('set "::so::activity(clk)"'):
                clock_rate = float(line.split("{")[1].split()[0])
                continue
            match = pattern.match(line)
            if match:
                found[int(match.group(2))][match.group(3)] = (float(match.group(4)), float(match.group(5)))
    if clock_rate is None:
        fail(f"{path} has no activity for clk")
    return clock_rate, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    try:
        report = json.load(open(f"{arguments.run}/report.json"))
        figures = {name: value["value"] for name, value in report["checks"]["power"]["figures"].items()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power figures in {arguments.run}/report.json: {error}")
    rows = read_instances(f"{arguments.run}/power/instances.tsv")
    print(f"power_groups: {len(rows)} instances from {arguments.run}/power/instances.tsv")

    # Sum by register group
    groups = collections.Counter()
    counts = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        groups[group] += total * 1e3
        counts[group] += 1
    table_total = sum(groups.values())
    macro_added = figures["macro_power_mw"] - groups["SRAMs"]
    if abs(table_total + macro_added - figures["power_mw"]) > 0.05:
        fail(f"the table sums to {table_total:.3f} mW, {macro_added:.3f} mW added to the SRAMs, "
             f"against power_mw {figures['power_mw']}")
    cells_total = figures["power_mw"] - figures["macro_power_mw"]
    print(f"power_groups: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"standard cells {cells_total:.3f} mW")
    print(f"{'group':30s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for group in GROUP_ORDER:
        value = groups[group] + (macro_added if group == "SRAMs" else 0.0)
        share = "" if group == "SRAMs" else f"{100 * value / cells_total:6.1f}%"
        print(f"{group:30s} {counts[group]:7d} {value:8.3f} {share:>7s}")

    # Sum the standard cells by unit, the clock tree apart
    owners = units_of_logic(arguments.netlist)
    units = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        if group in ("SRAMs", "spare cells", "clock tree buffers", "clock gates"):
            units[group] += total * 1e3
        elif total > 0.0:
            units[owners.get(name, "driving no register or port")] += total * 1e3
    print(f"{'unit':36s} {'mW':>8s} {'share':>7s}")
    for unit in [name for name, _ in UNITS] + ["driving no register or port", "clock tree buffers", "clock gates", "spare cells"]:
        if units[unit]:
            print(f"{unit:36s} {units[unit]:8.3f} {100 * units[unit] / cells_total:6.1f}%")

    # SRAM clock against its reads and writes
    clock_rate, pins = read_activity(f"{arguments.run}/activity/activity.tcl")
    if sorted(pins) != list(range(8)) or any(set(pins[bank]) != {"clk", "ce_in"} for bank in pins):
        fail("the activity lacks the clock or chip enable of some SRAM")
    print(f"{'SRAM':6s} {'clock runs':>10s} {'chip enable high':>16s}")
    for bank in sorted(pins):
        runs = pins[bank]["clk"][0] / clock_rate
        print(f"{bank:6d} {runs:10.3f} {pins[bank]['ce_in'][1]:16.3f}")

    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"figures": figures, "groups": groups, "units": units}, output, indent=1)


if __name__ == "__main__":
    main()
