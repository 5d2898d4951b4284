#!/usr/bin/env python3
"""Metal-only gate list on a frozen netlist"""

import argparse
import random
import re
import sys
from collections import Counter

from eco_cones import MASK_BITS, Design, Netlist, leaf_values, prove, read_liberty

# Spare kinds and the masters of the tape-out base's spare groups
KINDS = {
    "INV": ("INVx2_ASAP7_75t_L", ["A"]),
    "BUF": ("BUFx4_ASAP7_75t_L", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "AND2": ("AND2x2_ASAP7_75t_L", ["A", "B"]),
    "OR2": ("OR2x2_ASAP7_75t_L", ["A", "B"]),
    "XOR2": ("XOR2x1_ASAP7_75t_L", ["A", "B"]),
    "AOI22": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "OAI22": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
}
FROZEN_FROM = 6
MASK = (1 << MASK_BITS) - 1
PORT0 = "g_port\\[0\\].u_port."


def read_gates(path):
    gates = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 5:
            kind = words[2]
            if kind not in KINDS:
                sys.exit(f"metal_gates: FAIL line {number}: {kind} is not a spare kind")
            pins = dict(word.split("=", 1) for word in words[4:])
            if sorted(pins) != sorted(KINDS[kind][1]):
                sys.exit(f"metal_gates: FAIL line {number}: {kind} takes pins {KINDS[kind][1]}, not {sorted(pins)}")
            gates.append({"name": words[1], "kind": kind, "output": words[3], "inputs": pins})
        elif words[0] == "move" and len(words) == 4:
            moves.append({"instance": words[1], "pin": words[2], "net": words[3]})
        else:
            sys.exit(f"metal_gates: FAIL line {number} is neither a gate nor a move: {line.strip()}")
    return gates, moves


# Layers of the named nets' wiring in a DEF
def net_layers(def_path, names):
    layers = {name: Counter() for name in names}
    current = None
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                current = name if name in layers else None
            if current:
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)\b", line):
                    layers[current][layer] += 1
            if line.rstrip().endswith(";"):
                current = None
    return layers


# Random leaves with a third of the cycles a read of 0x08 at the head of port 0,
# a tenth a write of it, out of reset with the registers idle, so that the few
# cycles in which the fix acts are well sampled
def biased_leaves(seed):
    rng = random.Random(seed)
    read = write = 0
    for bit in range(MASK_BITS):
        draw = rng.random()
        if draw < 0.3:
            read |= 1 << bit
        elif draw < 0.4:
            write |= 1 << bit
    forced = {}
    for entry in (0, 1):
        for bit in range(8):
            value = (0x08 >> bit) & 1
            forced[f"{PORT0}entry_data\\[{entry}\\]\\[{16 + bit}\\]$_DFFE_PP_"] = (value, value)
        forced[f"{PORT0}entry_data\\[{entry}\\]\\[53\\]$_DFFE_PP_"] = (0, 1)
        forced[f"{PORT0}entry_data\\[{entry}\\]\\[54\\]$_DFFE_PP_"] = (0, 0)
        forced[f"{PORT0}entry_data\\[{entry}\\]\\[55\\]$_DFFE_PP_"] = (1, 1)
    forced[f"{PORT0}count\\[0\\]$_SDFF_PP0_"] = (1, 1)
    forced["u_config.state\\[0\\]$_SDFFE_PP0P_"] = (1, 1)
    forced["u_config.state\\[1\\]$_SDFFE_PP0P_"] = (0, 0)
    forced["u_config.reply_valid_q$_SDFFE_PP0P_"] = (0, 0)
    forced["rst_q$_DFF_P_"] = (1, 1)
    plain = leaf_values(seed)
    either = read | write
    seen = set()

    def value(source):
        result = plain(source)
        if source[0] == "leaf" and source[1] in forced and source[2] == "QN":
            seen.add(source[1])
            on_read, on_write = forced[source[1]]
            inverted = ((0 if on_read else MASK) & read) | ((0 if on_write else MASK) & write)
            result = (result & ~either & MASK) | inverted
        return result
    value.forced = forced
    value.seen = seen
    return value


def endpoint_values(design, points, leaves):
    design.values = {}
    return {point: design.value_of(net, leaves) for point, net in points.items()}


def changed_endpoints(before, after, leaves):
    points_before = before.endpoints()
    points_after = {point: net for point, net in after.endpoints().items()
                    if not (point[0] == "PORT" and point[1].startswith("scan_out"))}
    missing = sorted(set(points_after) - set(points_before))
    if missing:
        sys.exit(f"metal_gates: FAIL {len(missing)} endpoints of the reference are not in the frozen netlist, first {missing[0]}")
    values_before = endpoint_values(before, {point: points_before[point] for point in points_after}, leaves)
    values_after = endpoint_values(after, points_after, leaves)
    return points_after, points_before, sorted(point for point in points_after if values_after[point] != values_before[point])


# Edit the frozen netlist in place: new gates, then the moved pins
def apply_gates(netlist, gates, moves, known_nets):
    outputs = set()
    for gate in gates:
        if gate["name"] in netlist.instances:
            sys.exit(f"metal_gates: FAIL gate {gate['name']} already names an instance")
        if gate["output"] in known_nets or gate["output"] in outputs:
            sys.exit(f"metal_gates: FAIL gate {gate['name']} drives {gate['output']}, which already has a driver")
        outputs.add(gate["output"])
    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net not in known_nets and net not in outputs:
                sys.exit(f"metal_gates: FAIL gate {gate['name']} reads {net}, which is neither in the netlist nor a gate's output")
        master = KINDS[gate["kind"]][0]
        pins = dict(gate["inputs"])
        pins["Y"] = gate["output"]
        netlist.instances[gate["name"]] = (master, pins)
    for move in moves:
        instance = move["instance"]
        if instance not in netlist.instances:
            sys.exit(f"metal_gates: FAIL no instance {instance} to move")
        master, pins = netlist.instances[instance]
        if move["pin"] not in pins:
            sys.exit(f"metal_gates: FAIL {instance} has no connected pin {move['pin']}")
        if move["net"] not in outputs:
            sys.exit(f"metal_gates: FAIL {instance}/{move['pin']} moves to {move['net']}, which no gate drives")
        move["old"] = pins[move["pin"]]
        pins[move["pin"]] = move["net"]


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else f"\\{plain} "


# Write the edited netlist as a copy of the frozen one's text
def write_netlist(source, target, gates, moves):
    text = open(source).read()
    for move in moves:
        instance = verilog_name(move["instance"])
        start = text.find(f" {instance}(") if instance.endswith(" ") else -1
        if start < 0:
            match = re.search(r"\s" + re.escape(instance.rstrip()) + r"\s*\(", text)
            if not match:
                sys.exit(f"metal_gates: FAIL {move['instance']} not found in {source}")
            start = match.start()
        end = text.find(");", start)
        body = text[start:end]
        pattern = r"\." + re.escape(move["pin"]) + r"\(\s*" + re.escape(verilog_name(move["old"]).rstrip()) + r"\s*\)"
        body, count = re.subn(pattern, f".{move['pin']}({verilog_name(move['net'])})", body)
        if count != 1:
            sys.exit(f"metal_gates: FAIL pin {move['pin']} of {move['instance']} not found on {move['old']}")
        text = text[:start] + body + text[end:]
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;\n", text, flags=re.S)
    if not header:
        sys.exit(f"metal_gates: FAIL no module header in {source}")
    wires = "".join(f" wire {verilog_name(gate['output'])};\n" for gate in gates)
    text = text[:header.end()] + wires + text[header.end():]
    lines = []
    for gate in gates:
        pins = dict(gate["inputs"])
        pins["Y"] = gate["output"]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f" {KINDS[gate['kind']][0]} {verilog_name(gate['name'])}({connections});")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(target, "w").write(text)


def write_tcl(path, gates, moves, tapped, new_nets):
    with open(path, "w") as out:
        out.write("# Generated by scripts/metal_gates.py from eco/release_2_2/gates.txt\n\n")
        out.write("# Gates: name, kind, master, output net and input pins with their nets\n")
        out.write("set metal_gates {\n")
        for gate in gates:
            inputs = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in gate["inputs"].items())
            out.write(f"  {{{gate['name']} {gate['kind']} {KINDS[gate['kind']][0]} {{{gate['output']}}} {{{inputs}}}}}\n")
        out.write("}\n\n# Moved pins: instance, pin and the gate output that drives it now\n")
        out.write("set metal_moves {\n")
        for move in moves:
            out.write(f"  {{{{{move['instance']}}} {move['pin']} {{{move['net']}}}}}\n")
        out.write("}\n\n# Nets of 2.1 whose pins change, and new nets\n")
        out.write("set metal_tapped {" + " ".join(f"{{{net}}}" for net in tapped) + "}\n")
        out.write("set metal_new_nets {" + " ".join(f"{{{net}}}" for net in new_nets) + "}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="the frozen release's final netlist")
    parser.add_argument("--after", required=True, help="the fixed RTL's synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the frozen release's final DEF")
    parser.add_argument("--gates", required=True)
    parser.add_argument("--netlist", required=True, help="the edited netlist to write")
    parser.add_argument("--tcl", required=True, help="the gate list for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prove", nargs="*", default=["u_config."],
                        help="instance prefixes whose endpoints the SMT solver proves")
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()

    gates, moves = read_gates(arguments.gates)
    print(f"metal_gates: {arguments.gates}: {len(gates)} gates, {len(moves)} moved pins")
    cells = read_liberty(arguments.liberty)
    print(f"metal_gates: reading {arguments.before} and {arguments.after}")
    before = Design(Netlist(arguments.before), cells)
    after = Design(Netlist(arguments.after), cells)
    leaves = biased_leaves("liger-olm 2.2")

    # Endpoints that the fixed RTL changes against the frozen netlist
    points_after, points_before, changed = changed_endpoints(before, after, leaves)
    unseen = sorted(set(leaves.forced) - leaves.seen)
    if unseen:
        sys.exit(f"metal_gates: FAIL the biased leaves name {len(unseen)} registers that the netlists lack, first {unseen[0]}")
    print(f"metal_gates: {len(points_after)} endpoints, {len(changed)} changed by the fix:")
    for point in changed:
        print(f"metal_gates:   {point[0]}/{point[1]}")

    # Nets that the list taps, with their layers in the frozen layout
    known = set(before.driver)
    tapped = {net for gate in gates for net in gate["inputs"].values() if net in known}
    new_nets = [gate["output"] for gate in gates]
    apply_gates(before.netlist, gates, moves, known)
    tapped = sorted(set(tapped) | {move["old"] for move in moves})
    layers = net_layers(arguments.def_path, [net.replace("\\", "") for net in tapped])
    high = []
    for net in tapped:
        found = layers[net.replace("\\", "")]
        top = max((int(layer[1:]) for layer in found), default=0)
        if top == 0:
            high.append(f"{net} (no wiring found)")
        elif top >= FROZEN_FROM:
            high.append(f"{net} (M{top})")
        print(f"metal_gates:   tapped {net}: {' '.join(f'{layer} {count}' for layer, count in sorted(found.items()))}")
    if high:
        sys.exit(f"metal_gates: FAIL {len(high)} tapped nets reach M{FROZEN_FROM} or lie unread: {', '.join(high)}")

    # The edited netlist against the reference, every endpoint by simulation,
    # and those of the changed modules and the gates' fanout by the solver
    edited = Design(before.netlist, cells)
    points_edited = edited.endpoints()
    values_edited = endpoint_values(edited, {point: points_edited[point] for point in points_after}, leaves)
    values_after = endpoint_values(after, points_after, leaves)
    differ = sorted(point for point in points_after if values_edited[point] != values_after[point])
    if differ:
        for point in differ[:20]:
            print(f"metal_gates:   differs {point[0]}/{point[1]}")
        sys.exit(f"metal_gates: FAIL {len(differ)} endpoints of the edited netlist differ from the reference in simulation")
    to_prove = sorted(point for point in points_after if point[0].startswith(tuple(arguments.prove)))
    answers = prove([(points_after[point], points_edited[point]) for point in to_prove],
                    edited, after, arguments.solver, arguments.report + ".smt2")
    refuted = [point for point, answer in zip(to_prove, answers) if answer != "unsat"]
    if refuted:
        sys.exit(f"metal_gates: FAIL the solver did not prove {len(refuted)} endpoints, first {refuted[0]}")
    changed_left = [point for point in changed if point not in to_prove]
    if changed_left:
        sys.exit(f"metal_gates: FAIL {len(changed_left)} changed endpoints lie outside the proved modules")
    print(f"metal_gates: edited netlist equal to the reference at all {len(points_after)} endpoints in"
          f" {MASK_BITS} biased random cycles; {len(to_prove)} endpoints of {' '.join(arguments.prove)} proved by {arguments.solver}")

    write_netlist(arguments.before, arguments.netlist, gates, moves)
    write_tcl(arguments.tcl, gates, moves, tapped, new_nets)
    kinds = Counter(gate["kind"] for gate in gates)
    with open(arguments.report, "w") as out:
        out.write(f"endpoints {len(points_after)}\n")
        out.write(f"endpoints changed {len(changed)}\n")
        out.write(f"gates {len(gates)}\n")
        for kind in sorted(kinds):
            out.write(f"gates {kind} {kinds[kind]}\n")
        out.write(f"flip-flops 0\n")
        out.write(f"nets tapped {len(tapped)}\n")
        out.write(f"nets new {len(new_nets)}\n")
        out.write(f"nets changed {len(tapped) + len(new_nets)}\n")
        for point in changed:
            out.write(f"changed {point[0]} {point[1]}\n")
        for net in tapped:
            found = layers[net.replace("\\", "")]
            out.write(f"tapped {net} {' '.join(sorted(found))}\n")
    for line in open(arguments.report):
        if not line.startswith(("changed ", "tapped ")):
            print(f"metal_gates:   {line.rstrip()}")
    print(f"metal_gates: wrote {arguments.netlist}, {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
