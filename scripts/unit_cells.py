#!/usr/bin/env python3
"""Cells and area by unit"""

import argparse
import collections
import re
import sys

# Units by register name, first match wins. A bank's request queue, grant FIFO and
# modify step are split out because they set its size.
UNITS = [
    ("bank request queues", r"^g_bank\[\d+\]\.u_bank\.(queue_|g_queue\[)"),
    ("bank grant FIFOs", r"^g_bank\[\d+\]\.u_bank\.(fifo_|done_due|g_fifo\[)"),
    ("bank modify steps", r"^g_bank\[\d+\]\.u_bank\.(modify_|result_|forward_|write_due)"),
    ("bank SRAMs", r"^g_bank\[\d+\]\.u_bank\.u_sram\."),
    ("bank clock gates and enables", r"^g_bank\[\d+\]\.u_bank\.u_(clock|sram|modify|result)_gate\."),
    ("bank clear, live count and events", r"^g_bank\[\d+\]\.u_bank\."),
    ("request ports", r"^g_port\[\d+\]\."),
    ("hash units", r"^g_hash\[\d+\]\."),
    ("request crossbar", r"^u_req_xbar\."),
    ("grant crossbar", r"^u_gnt_xbar\."),
    ("configuration", r"^u_config\."),
    ("reset register", r"^rst_"),
]
PORT_UNITS = [
    ("request ports", r"^req"),
    ("grant crossbar", r"^gnt"),
]


def unit_of(name, table):
    for unit, pattern in table:
        if re.search(pattern, name):
            return unit
    return None


def read_liberty(paths):
    """Area and output pins of every cell"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"area": None, "outputs": set(), "register": False}
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cells[cell]["area"] is None:
                    cells[cell]["area"] = float(found.group(1))
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\s*[(:]", line):
                    cells[cell]["register"] = True
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[cell]["outputs"].add(pin)
    return cells


def read_netlist(path):
    """Instances with their master and pin connections"""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"unit cells: FAIL no module in {path}")
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in statement.findall(body.group(1)):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def main():
    parser = argparse.ArgumentParser(description="cells and area of a flat netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    print(f"unit cells: reading {args.netlist}")
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    # Registers, macros and clock gates name their unit
    unit = {}
    driver = {}
    for index, (master, name, connections) in enumerate(instances):
        if master not in cells or cells[master]["area"] is None:
            sys.exit(f"unit cells: FAIL no Liberty area for {master} ({name})")
        if not name.startswith("_"):
            found = unit_of(name, UNITS)
            if found is None:
                sys.exit(f"unit cells: FAIL no unit for {name}")
            unit[index] = found
        for pin, nets in connections.items():
            for net in nets:
                if pin in cells[master]["outputs"]:
                    driver[net] = index

    # Give each unnamed cell the unit of the nearest named load, breadth first from
    # every named cell and output port at once, so that shared logic goes to the closest.
    # Logic that feeds an SRAM is counted apart from the macro.
    frontier = collections.deque()
    for index, (master, name, connections) in enumerate(instances):
        if index in unit:
            owner = "bank SRAM address and write data" if unit[index] == "bank SRAMs" else unit[index]
            for pin, nets in connections.items():
                for net in nets:
                    if pin not in cells[master]["outputs"] and net in driver:
                        frontier.append((driver[net], owner))
    text = open(args.netlist).read()
    for port in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
        found = unit_of(port, PORT_UNITS)
        for net, index in driver.items():
            if net == port or net.startswith(port + "["):
                frontier.append((index, found or "configuration"))
    while frontier:
        index, owner = frontier.popleft()
        if index in unit:
            continue
        unit[index] = owner
        master, name, connections = instances[index]
        for pin, nets in connections.items():
            for net in nets:
                if pin not in cells[master]["outputs"] and net in driver and driver[net] not in unit:
                    frontier.append((driver[net], owner))

    # Count by unit
    count = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    lvt = collections.Counter()
    slvt = collections.Counter()
    for index, (master, name, connections) in enumerate(instances):
        owner = unit.get(index, "driving no register or port")
        count[owner] += 1
        registers[owner] += cells[master]["register"]
        area[owner] += cells[master]["area"]
        lvt[owner] += master.endswith("_L")
        slvt[owner] += master.endswith("_SL")
    order = [name for name, _ in UNITS]
    order[order.index("bank SRAMs") + 1:1] = ["bank SRAM address and write data"]
    order.append("driving no register or port")
    print(f"{'unit':36s} {'cells':>7s} {'registers':>9s} {'area_um2':>10s} {'LVT':>6s} {'SLVT':>6s}")
    for owner in order:
        if count[owner]:
            print(f"{owner:36s} {count[owner]:7d} {registers[owner]:9d} {area[owner]:10.1f} {lvt[owner]:6d} {slvt[owner]:6d}")
    print(f"{'total':36s} {sum(count.values()):7d} {sum(registers.values()):9d} {sum(area.values()):10.1f}"
          f" {sum(lvt.values()):6d} {sum(slvt.values()):6d}")


if __name__ == "__main__":
    main()
