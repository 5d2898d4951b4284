#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

# Cells of one group
GROUP_CELLS = {
    "dff0": "SDFHx1_ASAP7_75t_R",
    "dff1": "SDFHx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "buf0": "BUFx4_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "and0": "AND2x2_ASAP7_75t_L",
    "or0": "OR2x2_ASAP7_75t_L",
    "xor0": "XOR2x1_ASAP7_75t_L",
    "aoi0": "AOI22x1_ASAP7_75t_L",
    "oai0": "OAI22x1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
HIGH_FAMILIES = {"nand", "and", "aoi", "oai"}
TIE_CELLS = {"tielo": ("L", "lo"), "tiehi": ("H", "hi")}

SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z]+\d*)$")
TIE_NET = re.compile(r"^spare_g\d\d_(lo|hi)$")
MASTER_KIND = re.compile(r"^([A-Z0-9]+?)xp?\d")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram_256x128$)")
CLOCK_STAGE = re.compile(r"^(BUF|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_STAGE = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_CHAINS = 8
RAIL_NETS = {"VDD", "VSS"}

MACRO = re.compile(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
PIN = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s*(\+.*)?$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
NET_HEADER = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s+SYNTHESIZED)?\s*\)")

Macro = namedtuple("Macro", "width height pins")
Component = namedtuple("Component", "master x y orient")
Used = namedtuple("Used", "gate kind spare master x y pins")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"can't read {path}: {error}")


def read_lefs(paths):
    """Size and pins (direction, use) of every macro."""
    macros = {}
    for path in paths:
        text = read_text(path)
        declared = len(re.findall(r"^[ \t]*MACRO[ \t]+\S+[ \t]*$", text, re.M))
        found = 0
        for match in MACRO.finditer(text):
            found += 1
            name, body = match.groups()
            size = SIZE.search(body)
            if not size:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in PIN.finditer(body):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            macros[name] = Macro(float(size.group(1)), float(size.group(2)), pins)
        if found != declared:
            raise ReadError(f"{path}: {declared} MACRO statements, {found} of them read")
    if not macros:
        raise ReadError("no MACRO in the LEF files")
    return macros


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def section(path, text, name):
    """Body, offset and declared count of a DEF section."""
    header = re.compile(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", re.M).search(text)
    if not header:
        raise ReadError(f"{path}: no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise ReadError(f"{path}: {name} has no END {name}")
    return text[header.end():end.start()], header.end(), int(header.group(1))


def statements(body, offset):
    position = 0
    for piece in body.split(";"):
        start = position
        position += len(piece) + 1
        if piece and not piece.isspace():
            yield piece, offset + start


def read_connections(path, text, name):
    """Connections of every net in NETS or SPECIALNETS, as {net: [(instance, pin)]}."""
    body, offset, declared = section(path, text, name)
    nets = {}
    for piece, start in statements(body, offset):
        header = NET_HEADER.match(piece)
        if not header:
            words = " ".join(piece.split()[:6])
            raise ReadError(f"{path}:{line_of(text, start)}: can't read '{words}' as a net of {name}")
        nets[unescape(header.group(1))] = [(unescape(instance), unescape(pin))
                                          for instance, pin in CONNECTION.findall(header.group(2))]
    if len(nets) != declared:
        raise ReadError(f"{path}: {name} declares {declared} nets and holds {len(nets)}")
    return nets


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise ReadError(f"{path}: no DESIGN or UNITS statement")

    body, offset, declared = section(path, text, "COMPONENTS")
    components = {}
    for piece, start in statements(body, offset):
        match = COMPONENT.match(piece)
        if not match:
            words = " ".join(piece.split()[:5])
            raise ReadError(f"{path}:{line_of(text, start)}: can't read '{words}' as a component")
        place = PLACEMENT.search(match.group(3) or "")
        if place:
            components[unescape(match.group(1))] = Component(match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            components[unescape(match.group(1))] = Component(match.group(2), None, None, None)
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")

    nets = read_connections(path, text, "NETS")
    special = read_connections(path, text, "SPECIALNETS")
    return design.group(1), int(units.group(1)), components, nets, special


def read_used(path):
    """Entries of a used-spare list: gate kind spare master x_um y_um PIN=NET ..."""
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 7:
            raise ReadError(f"{path}:{number}: expected 'gate kind spare master x_um y_um PIN=NET ...', got '{line.strip()}'")
        gate, kind, spare, master, x, y = words[:6]
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise ReadError(f"{path}:{number}: {spare} has no x and y in um")
        pins = {}
        for word in words[6:]:
            pin, equals, net = word.partition("=")
            if not equals or not pin or not net:
                raise ReadError(f"{path}:{number}: '{word}' is not PIN=NET")
            if pin in pins:
                raise ReadError(f"{path}:{number}: {spare} {pin} listed twice")
            pins[pin] = net
        entries.append(Used(gate, kind, spare, master, x, y, pins))
    if not entries:
        raise ReadError(f"{path}: no used spare listed")
    for field in ("gate", "spare"):
        repeated = sorted(name for name, count in Counter(getattr(entry, field) for entry in entries).items() if count > 1)
        if repeated:
            raise ReadError(f"{path}: {field} listed more than once: {', '.join(repeated[:5])}")
    return entries


class Design:
    """Components and connections with the lookups that the checks need."""

    def __init__(self, macros, dbu, components, nets, special):
        self.macros = macros
        self.dbu = dbu
        self.components = components
        self.nets = nets
        self.pin_net = {}
        self.port_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[instance, pin] = net
        self.rail_pin = {}
        self.rail_wildcard = {}
        for net, pins in special.items():
            for instance, pin in pins:
                if instance == "*":
                    self.rail_wildcard[pin] = net
                else:
                    self.rail_pin[instance, pin] = net

    def master(self, instance):
        return self.components[instance].master

    def pin_info(self, instance, pin):
        return self.macros[self.master(instance)].pins.get(pin, (None, None))

    def inputs(self, instance):
        return [pin for pin, (direction, use) in self.macros[self.master(instance)].pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self, instance):
        return [pin for pin, (direction, use) in self.macros[self.master(instance)].pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def rail(self, instance, pin):
        return self.rail_pin.get((instance, pin)) or self.rail_wildcard.get(pin)

    def box(self, instance):
        """Placed box in um, or None for an unplaced cell."""
        component = self.components[instance]
        if component.x is None:
            return None
        macro = self.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = component.x / self.dbu
        y0 = component.y / self.dbu
        return x0, y0, x0 + width, y0 + height


def family(kind):
    return kind.rstrip("0123456789")


def master_kind(master):
    """Function of a master as the used-spare list names it (NOR2 for NOR2x1_ASAP7_75t_L)."""
    match = MASTER_KIND.match(master)
    return match.group(1) if match else master


def tie_of(kind, pin):
    """Polarity of the tie net that a spare input belongs on, None for a clock pin."""
    if family(kind) == "dff" and pin == "CLK":
        return None
    return "hi" if family(kind) in HIGH_FAMILIES else "lo"


def trace_clock(design, net):
    """Follow a clock net back to the port clk through buffers, inverters and clock gates."""
    cells = []
    gates = []
    seen = set()
    while True:
        if net in seen:
            return False, cells, gates, f"a loop at {net}"
        seen.add(net)
        pins = design.nets.get(net, [])
        if ("PIN", "clk") in pins:
            return True, cells, gates, ""
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return False, cells, gates, f"the port {ports[0]}"
        drivers = [instance for instance, pin in pins
                   if instance != "PIN" and design.pin_info(instance, pin)[0] == "OUTPUT"]
        if len(drivers) != 1:
            return False, cells, gates, f"{len(drivers)} drivers on {net}"
        driver = drivers[0]
        master = design.master(driver)
        if CLOCK_GATE.match(master):
            gates.append(driver)
            source = "CLK"
        elif CLOCK_STAGE.match(master):
            inputs = design.inputs(driver)
            if len(inputs) != 1:
                return False, cells, gates, f"{driver} ({master}) with {len(inputs)} inputs"
            source = inputs[0]
        else:
            return False, cells, gates, f"{driver} ({master})"
        cells.append(driver)
        net = design.pin_net.get((driver, source))
        if net is None:
            return False, cells, gates, f"{driver} {source} open"


def next_stages(design, net, visited):
    """Flops (by SI) and scan_out ports that a chain net reaches across buffers and inverters."""
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out"):
                found.append(("port", pin))
            continue
        master = design.master(instance)
        direction, use = design.pin_info(instance, pin)
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance))
        elif SCAN_STAGE.match(master) and direction == "INPUT" and use == "SIGNAL" and instance not in visited:
            visited.add(instance)
            for output in design.outputs(instance):
                following = design.pin_net.get((instance, output))
                if following is not None:
                    found.extend(next_stages(design, following, visited))
    return found


def trace_chain(design, chain):
    """Every flop that scan_in[chain] reaches, the scan_out ports it ends at, and how many nets fork."""
    flops = []
    reached = set()
    ends = set()
    forks = 0
    frontier = [design.port_net[f"scan_in[{chain}]"]]
    while frontier:
        stages = next_stages(design, frontier.pop(), set())
        if len(stages) != 1:
            forks += 1
        for kind, target in stages:
            if kind == "port":
                ends.add(target)
            elif target not in reached:
                reached.add(target)
                flops.append(target)
                following = design.pin_net.get((target, "QN"))
                if following is not None:
                    frontier.append(following)
    return flops, sorted(ends), forks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True,
                        help="technology, cell and macro LEF files, given after the DEF")
    parser.add_argument("--groups", type=int, default=48, help="expected number of spare groups")
    parser.add_argument("--max-reach", type=float, default=25.0,
                        help="largest Manhattan distance in um from a logic cell to a complete group")
    parser.add_argument("--output", type=Path, help="also write the report to this file")
    parser.add_argument("--used", type=Path, metavar="FILE",
                        help="spares that a metal fix wired into the logic, one per line: gate kind spare master x_um y_um PIN=NET ...")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def fail(text):
        say(f"FAIL: {text}")
        failures.append(text)

    def finish():
        say("FAIL" if failures else "PASS")
        if args.output:
            args.output.parent.mkdir(parents=True, exist_ok=True)
            args.output.write_text("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    # Read the LEF files and the DEF
    try:
        say(f"spare report: reading {len(args.lef)} LEF files")
        macros = read_lefs(args.lef)
        say(f"spare report: {len(macros)} macros")
        say(f"spare report: reading {args.layout}")
        name, dbu, components, nets, special = read_def(args.layout)
        say(f"design {name}: {len(components)} components, {len(nets)} nets, {len(special)} special nets")
        unknown = sorted({component.master for component in components.values()} - set(macros))
        if unknown:
            raise ReadError(f"no LEF macro for {len(unknown)} masters: {', '.join(unknown[:5])}")
        strangers = sorted({instance for pins in nets.values() for instance, _ in pins
                            if instance != "PIN" and instance not in components})
        if strangers:
            raise ReadError(f"nets name {len(strangers)} instances that COMPONENTS lacks: {', '.join(strangers[:5])}")

        # Spare ties are judged by pin direction, so a spare pin without one stops the report
        spare_masters = {component.master for instance, component in components.items() if instance.startswith("spare_")}
        undirected = sorted(f"{master} {pin}" for master in spare_masters for pin, (direction, use) in macros[master].pins.items()
                            if direction is None and use not in ("POWER", "GROUND"))
        if undirected:
            raise ReadError(f"the LEF gives no DIRECTION for {', '.join(undirected[:5])}")

        used = []
        if args.used:
            say(f"spare report: reading the used-spare list {args.used}")
            used = read_used(args.used)
    except ReadError as error:
        fail(str(error))
        finish()
    design = Design(macros, dbu, components, nets, special)

    # Sort the spares into groups
    groups = defaultdict(dict)
    strays = []
    for instance in components:
        if not instance.startswith("spare_"):
            continue
        match = SPARE_NAME.match(instance)
        if match:
            groups[match.group(1)][match.group(2)] = instance
        else:
            strays.append(instance)
    spares = sorted(instance for members in groups.values() for instance in members.values())
    expected = [f"{number:02d}" for number in range(args.groups)]
    say(f"groups found {len(groups)} (expected {args.groups}, 00 to {args.groups - 1:02d})")
    if strays:
        fail(f"{len(strays)} spare instances outside the naming scheme: {', '.join(sorted(strays)[:5])}")
    if not groups:
        fail("no spare group in the DEF")
        finish()
    absent = [number for number in expected if number not in groups]
    unexpected = sorted(number for number in groups if number not in expected)
    if absent:
        fail(f"{len(absent)} groups absent: {' '.join(absent)}")
    if unexpected:
        fail(f"{len(unexpected)} groups outside 00 to {args.groups - 1:02d}: {' '.join(unexpected)}")

    # Count the cells by kind
    by_family = defaultdict(Counter)
    for members in groups.values():
        for kind, instance in members.items():
            by_family[family(kind)][design.master(instance)] += 1
    say(f"spare cells {len(spares)} by kind")
    order = list(dict.fromkeys(family(kind) for kind in GROUP_CELLS))
    for kind in order + sorted(set(by_family) - set(order)):
        for master, number in sorted(by_family[kind].items()):
            say(f"  {kind:6s} {number:4d}  {master}")

    # Check that every group is complete
    complete = []
    for number in sorted(groups):
        members = groups[number]
        problems = []
        missing = [kind for kind in GROUP_CELLS if kind not in members]
        extra = sorted(kind for kind in members if kind not in GROUP_CELLS)
        wrong = [f"{kind} is {design.master(members[kind])}, not {master}"
                 for kind, master in GROUP_CELLS.items() if kind in members and design.master(members[kind]) != master]
        unplaced = [kind for kind, instance in members.items() if design.box(instance) is None]
        if missing:
            problems.append(f"missing {' '.join(missing)}")
        if extra:
            problems.append(f"extra {' '.join(extra)}")
        problems.extend(wrong)
        if unplaced:
            problems.append(f"unplaced {' '.join(unplaced)}")
        if problems:
            say(f"  group {number} incomplete: {', '.join(problems)}")
        else:
            complete.append(number)
    say(f"groups complete {len(complete)} of {len(groups)}")
    if len(complete) < len(groups):
        fail(f"{len(groups) - len(complete)} groups incomplete")

    # Check every used spare against its line in the list
    listed_pins = set()
    used_spares = set()
    if args.used:
        say(f"used spares {len(used)} listed in {args.used}")
        used_faults = 0
        for entry in used:
            problems = []
            component = components.get(entry.spare)
            match = SPARE_NAME.match(entry.spare)
            if component is None:
                problems.append("is not in the DEF")
            elif not match:
                problems.append("is not a spare of a group")
            elif match.group(2) in TIE_CELLS:
                problems.append("is a tie cell, which holds its group's tie net")
            elif component.master != entry.master:
                problems.append(f"is {component.master}, not {entry.master} as listed")
            if problems:
                for problem in problems:
                    say(f"  {entry.spare} {problem}")
                used_faults += len(problems)
                continue

            used_spares.add(entry.spare)
            if master_kind(entry.master) != entry.kind:
                problems.append(f"is listed as {entry.kind}, but {entry.master} is a {master_kind(entry.master)}")

            # The list gives the cell's centre, which a metal-only fix leaves in place
            box = design.box(entry.spare)
            if box is None:
                problems.append("is not placed")
            else:
                x = (box[0] + box[2]) / 2
                y = (box[1] + box[3]) / 2
                if abs(x - entry.x) > 0.001 or abs(y - entry.y) > 0.001:
                    problems.append(f"is centred at {x:.3f} {y:.3f}, not at {entry.x:.3f} {entry.y:.3f} as listed")

            for pin, want in entry.pins.items():
                direction, use = design.pin_info(entry.spare, pin)
                if direction is None or use in ("POWER", "GROUND"):
                    problems.append(f"has no signal pin {pin}")
                    continue
                listed_pins.add((entry.spare, pin))
                if TIE_NET.match(want):
                    problems.append(f"{pin} is listed on the tie net {want}")
                    continue
                net = design.pin_net.get((entry.spare, pin))
                rail = design.rail(entry.spare, pin)
                if net == want and not rail:
                    continue
                if rail or net in RAIL_NETS:
                    where = f"on the rail {rail or net}"
                elif net is None:
                    where = "open"
                elif TIE_NET.match(net):
                    where = f"on the tie net {net}"
                else:
                    where = f"on the net {net}"
                problems.append(f"{pin} {where}, not on {want} as listed")
            for problem in problems:
                say(f"  {entry.spare} {problem}")
            used_faults += len(problems)
        say(f"used: {len(used_spares)} of {len(used)} listed spares found, {used_faults} faults against the list")
        if used_faults:
            fail(f"{used_faults} used-spare faults (spares missing, of another master or kind, moved, or pins off their listed nets)")

    # Check the spare inputs against their group's tie nets
    tied = 0
    untied = 0
    for number, members in sorted(groups.items()):
        own_pins = set()
        for kind, instance in sorted(members.items()):
            if kind in TIE_CELLS:
                pin, polarity = TIE_CELLS[kind]
                want = f"spare_g{number}_{polarity}"
                own_pins.add((instance, pin))
                net = design.pin_net.get((instance, pin))
                if net != want:
                    say(f"  {instance} {pin} drives {net or 'no net'}, not {want}")
                    untied += 1
                continue
            for pin in design.inputs(instance):
                polarity = tie_of(kind, pin)
                if polarity is None or (instance, pin) in listed_pins:
                    continue
                want = f"spare_g{number}_{polarity}"
                own_pins.add((instance, pin))
                net = design.pin_net.get((instance, pin))
                rail = design.rail(instance, pin)
                if net == want and not rail:
                    tied += 1
                    continue
                untied += 1
                if rail or net in RAIL_NETS:
                    where = f"on the rail {rail or net}"
                elif net is None:
                    where = "open"
                elif net.startswith(f"spare_g{number}_"):
                    where = f"on the other tie net {net}"
                else:
                    where = f"on the signal net {net}"
                say(f"  {instance} {pin} {where}, not on {want}")
        for polarity in ("lo", "hi"):
            net = f"spare_g{number}_{polarity}"
            others = [f"{instance} {pin}" for instance, pin in design.nets.get(net, [])
                      if (instance, pin) not in own_pins and not instance.startswith(f"spare_g{number}_")]
            if others:
                say(f"  net {net} also takes {len(others)} other pins: {', '.join(others[:5])}")
                untied += len(others)
    say(f"ties: {tied} spare inputs on their group's tie net, {untied} faults")
    if untied:
        fail(f"{untied} tie faults (inputs off their tie net, tie outputs astray or foreign pins on tie nets)")

    # Check that the outputs are open
    open_outputs = 0
    connected = 0
    listed_outputs = 0
    for instance in spares:
        kind = SPARE_NAME.match(instance).group(2)
        if kind in TIE_CELLS:
            continue
        for pin in design.outputs(instance):
            if (instance, pin) in listed_pins:
                listed_outputs += 1
                continue
            net = design.pin_net.get((instance, pin))
            others = [f"{other} {other_pin}" for other, other_pin in design.nets.get(net, []) if (other, other_pin) != (instance, pin)]
            rail = design.rail(instance, pin)
            if rail:
                others.append(f"the rail {rail}")
            if others:
                say(f"  {instance} {pin} drives {net or 'a rail'} with {len(others)} other pins: {', '.join(others[:5])}")
                connected += 1
            else:
                open_outputs += 1
    say(f"outputs: {open_outputs} open, {connected} connected"
        + (f", {listed_outputs} used as listed" if args.used else ""))
    if connected:
        fail(f"{connected} spare outputs connected")

    # Count the used and left spares by kind and by group, tie cells aside
    if args.used:
        usable = [instance for instance in spares if SPARE_NAME.match(instance).group(2) not in TIE_CELLS]
        by_kind = defaultdict(Counter)
        for instance in usable:
            by_kind[master_kind(design.master(instance))]["used" if instance in used_spares else "left"] += 1
        say("spares used and left by kind, tie cells aside")
        order = list(dict.fromkeys(master_kind(master) for kind, master in GROUP_CELLS.items() if kind not in TIE_CELLS))
        for kind in order + sorted(set(by_kind) - set(order)):
            say(f"  {kind:6s} {by_kind[kind]['used']:3d} used {by_kind[kind]['left']:4d} left")
        say("spares used and left by group")
        for number, members in sorted(groups.items()):
            taken = sorted(kind for kind, instance in members.items() if instance in used_spares)
            left = sum(1 for kind, instance in members.items() if kind not in TIE_CELLS and instance not in used_spares)
            say(f"  group {number} {len(taken):3d} used {left:3d} left" + (f"  ({' '.join(taken)})" if taken else ""))
        touched = sum(1 for members in groups.values() if any(instance in used_spares for instance in members.values()))
        say(f"used: {len(used_spares)} spares in {touched} groups, {len(usable) - len(used_spares)} left")

    # Trace each spare flop's clock to the port clk
    flops = [instance for instance in spares if SCAN_FLOP.match(design.master(instance))]
    reaching = 0
    gated = 0
    say(f"clocks of {len(flops)} spare flops")
    for instance in flops:
        net = design.pin_net.get((instance, "CLK"))
        if net is None:
            say(f"  {instance}  CLK open")
            continue
        reached, cells, gates, stop = trace_clock(design, net)
        if not reached:
            say(f"  {instance}  {net}  does not reach clk, stops at {stop}"
                + (f" after {', '.join(cells)}" if cells else ""))
            continue
        reaching += 1
        if gates:
            gated += 1
            say(f"  {instance}  {net}  reaches clk through {', '.join(cells)}, gated by {', '.join(gates)}")
        elif cells:
            say(f"  {instance}  {net}  reaches clk through {', '.join(cells)}")
        else:
            say(f"  {instance}  {net}  is the port's own net")
    say(f"clocks: {reaching} of {len(flops)} spare flops reach clk, {gated} of them on a gated branch")
    if reaching < len(flops):
        fail(f"{len(flops) - reaching} spare flops are not clocked from clk")

    # Trace the scan chains and look for spare flops in them
    chained_spares = []
    say(f"scan chains from scan_in[0] to scan_in[{SCAN_CHAINS - 1}]")
    for chain in range(SCAN_CHAINS):
        if f"scan_in[{chain}]" not in design.port_net:
            fail(f"no net on the port scan_in[{chain}], so its chain can't be traced")
            continue
        chain_flops, ends, forks = trace_chain(design, chain)
        spare_flops = [flop for flop in chain_flops if flop.startswith("spare_")]
        chained_spares.extend(spare_flops)
        say(f"  chain {chain}: {len(chain_flops)} flops, ends at {' '.join(ends) or 'no scan_out'}"
            + (f", {forks} forks or dead ends" if forks else "")
            + (f", spare flops {' '.join(spare_flops)}" if spare_flops else ""))
    say(f"scan chains: {len(chained_spares)} spare flops in a chain")
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops lie in a scan chain")

    # Place each group by the box of its cells
    centres = {}
    say("group centres and boxes in um")
    for number in sorted(groups):
        boxes = [box for box in (design.box(instance) for instance in groups[number].values()) if box]
        if not boxes:
            say(f"  group {number}  not placed")
            continue
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if number in complete:
            centres[number] = centre
        say(f"  group {number}  centre {centre[0]:8.3f} {centre[1]:8.3f}  box {x1 - x0:6.3f} x {y1 - y0:6.3f}"
            + ("" if number in complete else "  incomplete"))

    # Measure the reach from every logic cell to the nearest complete group
    if not centres:
        fail("no complete group, so the reach can't be judged")
        finish()
    points = list(centres.items())
    distances = []
    logic_points = []
    worst = (-1.0, None, None)
    unplaced = 0
    for instance, component in components.items():
        if instance.startswith("spare_") or NOT_LOGIC.match(component.master):
            continue
        box = design.box(instance)
        if box is None:
            unplaced += 1
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        logic_points.append((x, y))
        distance, number = min((abs(x - centre_x) + abs(y - centre_y), number) for number, (centre_x, centre_y) in points)
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, instance, number)
    if unplaced:
        fail(f"{unplaced} logic cells are not placed, so the reach can't be judged")
    if not distances:
        fail("no placed logic cell")
        finish()
    distances.sort()
    percentile = distances[math.ceil(0.99 * len(distances)) - 1]
    distance, instance, number = worst
    say(f"reach: worst {distance:.3f} um from {instance} ({design.master(instance)}) to group {number}, "
        f"99th percentile {percentile:.3f} um, over {len(distances)} logic cells and {len(centres)} complete groups "
        f"(limit {args.max_reach:g} um)")
    if distance > args.max_reach:
        far = len(distances) - next(index for index, value in enumerate(distances) if value > args.max_reach)
        fail(f"{far} logic cells lie farther than {args.max_reach:g} um from a complete group")

    # With a used-spare list, measure what is left: the reach to the nearest group with an unused spare of each kind
    if args.used:
        left_groups = defaultdict(list)
        for number, members in sorted(groups.items()):
            if number not in centres:
                continue
            for kind, instance in members.items():
                if kind not in TIE_CELLS and instance not in used_spares:
                    left_groups[master_kind(design.master(instance))].append(number)
        say("reach left by kind: from every logic cell to the nearest complete group with an unused spare of the kind")
        order = list(dict.fromkeys(master_kind(master) for kind, master in GROUP_CELLS.items() if kind not in TIE_CELLS))
        for kind in order:
            numbers = sorted(set(left_groups.get(kind, [])))
            if not numbers:
                say(f"  {kind:6s} none left")
                continue
            kind_points = [centres[number] for number in numbers]
            kind_distances = sorted(min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in kind_points)
                                    for x, y in logic_points)
            kind_percentile = kind_distances[math.ceil(0.99 * len(kind_distances)) - 1]
            say(f"  {kind:6s} worst {kind_distances[-1]:7.3f} um, 99th percentile {kind_percentile:7.3f} um, "
                f"{len(numbers)} groups")
    finish()


if __name__ == "__main__":
    main()
