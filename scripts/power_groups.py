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
    ("request queue entries", r"^g_bank\[\d+\]\.u_bank\.(queue_entry\[|g_queue\[\d+\]\.entry\b)"),
    ("grant FIFO entries", r"^g_bank\[\d+\]\.u_bank\.(fifo_entry\[|g_fifo\[\d+\]\.entry\b)"),
    ("modify and result registers", r"^g_bank\[\d+\]\.u_bank\.(modify_op|forward_select|result_entry|result_index)\b"),
    ("request port entries", r"^g_port\[\d+\]\.u_port\.(entry_data\[|g_entry\[\d+\]\.data\b)"),
    ("configuration registers", r"^u_config\."),
    ("spare cells", r"^spare_"),
    ("other registers", r""),
]
GROUP_ORDER = [name for name, _ in REGISTER_GROUPS[:5]] + [
    "other registers", "clock tree buffers", "clock gates", "logic and repair buffers", "spare cells", "SRAMs"]
GATE_KINDS = [
    ("bank gates", r"\.u_clock_gate\."),
    ("queue entry gates", r"\.u_bank\.g_queue\[\d+\]\.u_entry_gate\."),
    ("port entry gates", r"\.u_port\.g_entry\[\d+\]\.u_entry_gate\."),
    ("configuration gates", r"^u_config\.u_\w+_gate\."),
    ("SRAM gates", r"\.u_sram_gate\."),
    ("grant FIFO entry gates", r"\.u_fifo_gate\."),
    ("modify and result register gates", r"\.u_(modify|result)_gate\."),
    ("other gates", r""),
]

# Each gated group with the gates that clock it, for the gain of each lever
LEVERS = [
    ("request queue entries", "queue entry gates"),
    ("SRAMs", "SRAM gates"),
    ("grant FIFO entries", "grant FIFO entry gates"),
    ("modify and result registers", "modify and result register gates"),
    ("request port entries", "port entry gates"),
    ("configuration registers", "configuration gates"),
]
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


def breakdown(run, netlist):
    """Figures, group sums and unit sums of one sign-off run, in mW"""
    try:
        report = json.load(open(f"{run}/report.json"))
        figures = {name: value["value"] for name, value in report["checks"]["power"]["figures"].items()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power figures in {run}/report.json: {error}")
    rows = read_instances(f"{run}/power/instances.tsv")
    print(f"power_groups: {len(rows)} instances from {run}/power/instances.tsv")

    # Sum by register group, and the clock gates by kind
    groups = collections.Counter()
    counts = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        groups[group] += total * 1e3
        counts[group] += 1
        if group == "clock gates":
            kind = unit_of(name, GATE_KINDS)
            groups[kind] += total * 1e3
            counts[kind] += 1
    table_total = sum(row[5] for row in rows) * 1e3
    macro_added = figures["macro_power_mw"] - groups["SRAMs"]
    if abs(table_total + macro_added - figures["power_mw"]) > 0.05:
        fail(f"the table sums to {table_total:.3f} mW, {macro_added:.3f} mW added to the SRAMs, "
             f"against power_mw {figures['power_mw']}")
    groups["SRAMs"] += macro_added

    # Sum the standard cells by unit, the clock tree apart
    owners = units_of_logic(netlist)
    units = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        if group in ("SRAMs", "spare cells", "clock tree buffers", "clock gates"):
            units[group] += total * 1e3
        elif total > 0.0:
            units[owners.get(name, "driving no register or port")] += total * 1e3

    clock_rate, pins = read_activity(f"{run}/activity/activity.tcl")
    if sorted(pins) != list(range(8)) or any(set(pins[bank]) != {"clk", "ce_in"} for bank in pins):
        fail("the activity lacks the clock or chip enable of some SRAM")
    sram = {bank: (pins[bank]["clk"][0] / clock_rate, pins[bank]["ce_in"][1]) for bank in sorted(pins)}
    return figures, groups, counts, units, sram


UNIT_ORDER = [name for name, _ in UNITS] + ["driving no register or port", "clock tree buffers", "clock gates", "spare cells"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--before", nargs=2, metavar=("RUN", "NETLIST"), help="an earlier layout's run and netlist, to compare")
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    figures, groups, counts, units, sram = breakdown(arguments.run, arguments.netlist)
    cells_total = figures["power_mw"] - figures["macro_power_mw"]
    print(f"power_groups: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"standard cells {cells_total:.3f} mW")
    print(f"{'group':30s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for group in GROUP_ORDER:
        share = "" if group == "SRAMs" else f"{100 * groups[group] / cells_total:6.1f}%"
        print(f"{group:30s} {counts[group]:7d} {groups[group]:8.3f} {share:>7s}")
    for kind, _ in GATE_KINDS:
        if counts[kind]:
            print(f"  {kind:28s} {counts[kind]:7d} {groups[kind]:8.3f}")
    print(f"{'unit':36s} {'mW':>8s} {'share':>7s}")
    for unit in UNIT_ORDER:
        if units[unit]:
            print(f"{unit:36s} {units[unit]:8.3f} {100 * units[unit] / cells_total:6.1f}%")
    print(f"{'SRAM':6s} {'clock runs':>10s} {'chip enable high':>16s}")
    for bank, (runs, enable) in sram.items():
        print(f"{bank:6d} {runs:10.3f} {enable:16.3f}")

    # The same figures against an earlier layout's
    if arguments.before:
        old_figures, old_groups, old_counts, old_units, old_sram = breakdown(*arguments.before)
        old_cells = old_figures["power_mw"] - old_figures["macro_power_mw"]
        print(f"{'figure, mW':36s} {'before':>8s} {'after':>8s} {'change':>8s}")
        for name in FIGURES:
            print(f"{name:36s} {old_figures[name]:8.3f} {figures[name]:8.3f} {figures[name] - old_figures[name]:+8.3f}")
        print(f"{'standard cells':36s} {old_cells:8.3f} {cells_total:8.3f} {cells_total - old_cells:+8.3f}")
        print(f"{'group, mW':36s} {'before':>8s} {'after':>8s} {'change':>8s}")
        for group in GROUP_ORDER:
            print(f"{group:36s} {old_groups[group]:8.3f} {groups[group]:8.3f} {groups[group] - old_groups[group]:+8.3f}")
        for kind, _ in GATE_KINDS:
            if groups[kind] or old_groups[kind]:
                print(f"  {kind:34s} {old_groups[kind]:8.3f} {groups[kind]:8.3f} {groups[kind] - old_groups[kind]:+8.3f}")
        print(f"{'lever: group with its gates, mW':36s} {'before':>8s} {'after':>8s} {'change':>8s}")
        for group, kind in LEVERS:
            before = old_groups[group] + old_groups[kind]
            after = groups[group] + groups[kind]
            print(f"{group:36s} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
        print(f"{'unit, mW':36s} {'before':>8s} {'after':>8s} {'change':>8s}")
        for unit in UNIT_ORDER:
            if units[unit] or old_units[unit]:
                print(f"{unit:36s} {old_units[unit]:8.3f} {units[unit]:8.3f} {units[unit] - old_units[unit]:+8.3f}")

    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump({"figures": figures, "groups": groups, "units": units, "sram": sram}, output, indent=1)


if __name__ == "__main__":
    main()
