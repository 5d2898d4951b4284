#!/usr/bin/env python3
"""Functional ECO patch from the routed netlist and a synthesized one"""

import argparse
import ast
import hashlib
import random
import re
import subprocess
import sys

from liberty_text import group_after

MASK_BITS = 8192


# Liberty cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_after(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "leaf": False}
            if re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|is_macro_cell', body):
                cell["leaf"] = True
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_after(body, pin.end() - 1)
                own = strip_groups(pin_body)
                direction = re.search(r'direction\s*:\s*"?(\w+)', own)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'function\s*:\s*"([^"]*)"', own)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            if not cell["outputs"] or any(function is None for function in cell["outputs"].values()):
                cell["leaf"] = True
            cells[name] = cell
    return cells


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), "<liberty>", "eval")


def smt_function(function, inputs):
    tree = ast.parse(function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip(), mode="eval").body

    def walk(node):
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        raise ValueError(f"unexpected Liberty function {function}")
    return walk(tree)


# Flat gate-level netlist
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for kind, width, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
            bits = expand_bits(width, names)
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        if re.search(r'^\s*assign\b', text, flags=re.M):
            for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*([^;]+);', text, flags=re.M):
                self.assigns.append((net_name(left), net_name(right.strip())))
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, flags=re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = net_name(part)
                else:
                    pins[pin] = net_name(value)
            self.instances[instance_name(name)] = (master, pins)


def expand_bits(width, names):
    bits = []
    for name in names.split(","):
        name = name.strip()
        if not name:
            continue
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def net_name(token):
    token = token.strip()
    if token in ("1'b0", "1'h0"):
        return "CONST0"
    if token in ("1'b1", "1'h1"):
        return "CONST1"
    if token.startswith("\\"):
        return escape_brackets(token[1:].strip())
    return token


def instance_name(token):
    return escape_brackets(token[1:].strip()) if token.startswith("\\") else token


def escape_brackets(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Drivers, hashes and random signatures of one netlist
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"eco_cones: FAIL no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    if net in self.driver:
                        sys.exit(f"eco_cones: FAIL net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)
        for left, right in netlist.assigns:
            self.driver[left] = ("ASSIGN", right)
            self.loads.setdefault(right, []).append(("ASSIGN", left))
        self.hashes = {}
        self.values = {}

    def is_leaf(self, name):
        return self.cells[self.netlist.instances[name][0]]["leaf"]

    # A buffer or delay cell passes its input, so it is left out of the structure
    def is_buffer(self, name):
        cell = self.cells[self.netlist.instances[name][0]]
        functions = list(cell["outputs"].values())
        return len(cell["inputs"]) == 1 and len(functions) == 1 and functions[0].strip("() ") == cell["inputs"][0]

    def inputs_of(self, name):
        master, pins = self.netlist.instances[name]
        return [(pin, pins.get(pin, "CONST0")) for pin in self.cells[master]["inputs"]]

    def source(self, net):
        if net in ("CONST0", "CONST1"):
            return ("const", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "PORT":
            return ("port", pin)
        if name == "ASSIGN":
            return ("assign", pin)
        if self.is_leaf(name):
            return ("leaf", name, pin)
        return ("gate", name, pin)

    # Structural hash: the same cone of the same cell functions from the same leaves
    def hash_of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "assign":
                if source[1] not in self.hashes:
                    stack.append(source[1])
                    continue
                self.hashes[current] = self.hashes[source[1]]
            elif source[0] != "gate":
                self.hashes[current] = digest(repr(source))
            else:
                name, pin = source[1], source[2]
                inputs = self.inputs_of(name)
                missing = [input_net for _, input_net in inputs if input_net not in self.hashes]
                if missing:
                    stack.extend(missing)
                    continue
                if self.is_buffer(name):
                    self.hashes[current] = self.hashes[inputs[0][1]]
                else:
                    master = self.netlist.instances[name][0]
                    function = self.cells[master]["outputs"][pin]
                    key = function + "|" + ",".join(f"{p}={self.hashes[n]}" for p, n in inputs)
                    self.hashes[current] = digest(key)
            stack.pop()
        return self.hashes[net]

    # Random simulation, bit-parallel, from leaf values given by name
    def value_of(self, net, leaf_value):
        stack = [net]
        mask = (1 << MASK_BITS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "assign":
                if source[1] not in self.values:
                    stack.append(source[1])
                    continue
                self.values[current] = self.values[source[1]]
            elif source[0] == "const":
                self.values[current] = mask if source[1] == "CONST1" else 0
            elif source[0] != "gate":
                self.values[current] = leaf_value(source)
            else:
                name, pin = source[1], source[2]
                inputs = self.inputs_of(name)
                missing = [input_net for _, input_net in inputs if input_net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                master = self.netlist.instances[name][0]
                code = self.cells[master].setdefault("code", {})
                if pin not in code:
                    code[pin] = python_function(self.cells[master]["outputs"][pin])
                scope = {p: self.values[n] for p, n in inputs}
                value = eval(code[pin], {}, scope)
                self.values[current] = (mask if value == 1 and not inputs else value) & mask
            stack.pop()
        return self.values[net]

    # SMT-LIB definitions of a net's cone, with leaves named by their source
    def smt_cone(self, net, prefix, leaves, lines):
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "assign":
                if source[1] not in names:
                    stack.append(source[1])
                    continue
                names[current] = names[source[1]]
            elif source[0] == "const":
                names[current] = "true" if source[1] == "CONST1" else "false"
            elif source[0] != "gate":
                key = repr(source)
                if key not in leaves:
                    leaves[key] = f"leaf{len(leaves)}"
                names[current] = leaves[key]
            else:
                name, pin = source[1], source[2]
                inputs = self.inputs_of(name)
                missing = [input_net for _, input_net in inputs if input_net not in names]
                if missing:
                    stack.extend(missing)
                    continue
                master = self.netlist.instances[name][0]
                function = self.cells[master]["outputs"][pin]
                expression = smt_function(function, {p: names[n] for p, n in inputs})
                names[current] = f"{prefix}{len(names)}"
                lines.append(f"(define-fun {names[current]} () Bool {expression})")
            stack.pop()
        return names[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.is_leaf(name):
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    if base in self.cells[master]["inputs"] and base not in ("CLK", "clk"):
                        points[(name, pin)] = net
        for port in self.netlist.outputs:
            points[("PORT", port)] = port
        return points


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


def leaf_values(seed):
    cache = {}
    def value(source):
        key = repr(source)
        if key not in cache:
            cache[key] = random.Random(seed + key).getrandbits(MASK_BITS)
        return cache[key]
    return value


# Ask the SMT solver whether each pair of nets, new and frozen, can differ from
# the same leaves: unsat means equal
def prove(pairs, before, after, solver, path):
    lines = ["(set-option :timeout 60000)"]
    for net_after, net_before in pairs:
        cone_leaves = {}
        cone_lines = []
        root_before = before.smt_cone(net_before, "b", cone_leaves, cone_lines)
        root_after = after.smt_cone(net_after, "a", cone_leaves, cone_lines)
        lines.append("(push 1)")
        lines.extend(f"(declare-const {name} Bool)" for name in cone_leaves.values())
        lines.extend(cone_lines)
        lines.append(f"(assert (not (= {root_before} {root_after})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    if not pairs:
        return []
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        sys.exit(f"eco_cones: FAIL the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[-300:]}")
    return answers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="the frozen release's routed netlist")
    parser.add_argument("--after", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--tcl", required=True, help="the patch for the layout, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exact", nargs="*", default=[],
                        help="instance prefixes of the changed RTL modules, whose endpoints are proved")
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()

    print(f"eco_cones: reading {len(arguments.liberty)} Liberty files")
    cells = read_liberty(arguments.liberty)
    print(f"eco_cones: {arguments.before}")
    before = Design(Netlist(arguments.before), cells)
    print(f"eco_cones: {arguments.after}")
    after = Design(Netlist(arguments.after), cells)

    # Sort the endpoints into equal structure, equal simulation and changed
    points_before = before.endpoints()
    points_after = after.endpoints()
    missing = sorted(set(points_after) - set(points_before))
    if missing:
        sys.exit(f"eco_cones: FAIL {len(missing)} registers, macro pins or ports are new, first {missing[0]}")
    leaves = leaf_values("liger-olm")
    same_structure = []
    same_simulation = []
    proved = []
    changed = []
    to_prove = []
    # Scan outputs are stitched in the layout and tied in the RTL, so they are not compared
    for point in [point for point in points_after if point[0] == "PORT" and point[1].startswith("scan_out")]:
        del points_after[point]
    for point in sorted(points_after):
        net_after = points_after[point]
        net_before = points_before[point]
        if after.hash_of(net_after) == before.hash_of(net_before):
            same_structure.append(point)
        elif any(point[0].startswith(prefix) for prefix in arguments.exact):
            to_prove.append(point)
        elif after.value_of(net_after, leaves) == before.value_of(net_before, leaves):
            same_simulation.append(point)
        else:
            changed.append(point)

    # Prove or refute each endpoint of the changed modules with the SMT solver
    pairs = [(points_after[point], points_before[point]) for point in to_prove]
    for point, answer in zip(to_prove, prove(pairs, before, after, arguments.solver, arguments.report + ".smt2")):
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_cones: FAIL the solver left endpoint {point} undecided")
        (changed if answer == "sat" else proved).append(point)
    changed.sort()
    print(f"eco_cones: {len(points_after)} endpoints, {len(same_structure)} of equal structure,"
          f" {len(proved)} proved equal, {len(same_simulation)} equal in {MASK_BITS} random cycles"
          f" outside the changed modules, {len(changed)} changed")

    # Nets of the frozen netlist by structural hash, to reuse where the new cone meets them
    # Prefer a net that no buffer drives, to keep the new loads off hold buffers
    reuse = {}
    for net in before.driver:
        source = before.source(net)
        if source[0] in ("undriven", "assign"):
            continue
        key = before.hash_of(net)
        buffered = source[0] == "gate" and before.is_buffer(source[1])
        if key not in reuse or (reuse[key][1] and not buffered):
            reuse[key] = (net, buffered)
    reuse = {key: net for key, (net, _) in reuse.items()}

    # Nets of the new cones without a structural match, with the frozen netlist's
    # nets that simulate alike, and a proof for each such pair
    cone = []
    seen = set()
    stack = [points_after[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in seen or after.hash_of(net) in reuse:
            continue
        seen.add(net)
        source = after.source(net)
        if source[0] == "gate":
            cone.append(net)
            stack.extend(input_net for _, input_net in after.inputs_of(source[1]))
    by_value = {}
    for net in before.driver:
        source = before.source(net)
        if source[0] == "gate" and not before.is_buffer(source[1]):
            by_value.setdefault(before.value_of(net, leaves), []).append(net)
    pairs = []
    for net in cone:
        for candidate in by_value.get(after.value_of(net, leaves), [])[:2]:
            pairs.append((net, candidate))
    proved_nets = {}
    for (net, candidate), answer in zip(pairs, prove(pairs, before, after, arguments.solver, arguments.report + ".nets.smt2")):
        if answer == "unsat":
            proved_nets.setdefault(net, candidate)
    print(f"eco_cones: {len(cone)} nets of the new cones without a structural match,"
          f" {len(pairs)} pairs that simulate alike, {len(proved_nets)} nets proved equal to one")

    # Walk each changed endpoint's cone back to nets that the frozen netlist has
    new_cells = {}
    net_map = {}
    stack = [points_after[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in net_map:
            continue
        found = reuse.get(after.hash_of(net), proved_nets.get(net))
        if found is not None:
            net_map[net] = ("old", found)
            continue
        source = after.source(net)
        if source[0] != "gate":
            sys.exit(f"eco_cones: FAIL net {net} ({source}) has no match in the frozen netlist")
        net_map[net] = ("new", net)
        name = source[1]
        if name not in new_cells:
            new_cells[name] = after.netlist.instances[name]
            stack.extend(input_net for _, input_net in after.inputs_of(name))

    # Cells of the frozen netlist that the changed endpoints leave without a load
    dead_nets = [points_before[point] for point in changed]
    load_count = {net: len(loads) for net, loads in before.loads.items()}
    for point in changed:
        load_count[points_before[point]] -= 1
    for kind, name in net_map.values():
        if kind == "old":
            load_count[name] = load_count.get(name, 0) + 1
    removed = set()
    while dead_nets:
        net = dead_nets.pop()
        if load_count.get(net, 0) > 0 or net in before.netlist.outputs:
            continue
        source = before.source(net)
        if source[0] != "gate" or source[1] in removed:
            continue
        name = source[1]
        master, pins = before.netlist.instances[name]
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.add(name)
        for _, input_net in before.inputs_of(name):
            if input_net in load_count:
                load_count[input_net] -= 1
                dead_nets.append(input_net)

    # Write the patch for the layout
    # An existing net goes by its driver, which keeps its name through sizing and
    # buffering, and by its name where the driver is a port
    def layout_net(net):
        kind, name = net_map[net]
        if kind == "new":
            return f"new {{eco_{name.replace(chr(92), '')}}}"
        source = before.source(name)
        if source[0] == "port":
            return f"port {{{source[1]}}}"
        if source[0] == "const":
            sys.exit(f"eco_cones: FAIL the new cone reads a constant at {net}, which needs a tie cell")
        return f"old {{{name}}} {{{source[1]}}} {source[2]}"

    new_nets = sorted(name for kind, name in net_map.values() if kind == "new")
    reused = sorted(name for kind, name in net_map.values() if kind == "old")
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the routed and the patched netlists\n")
        out.write(f"# {arguments.before}\n# {arguments.after}\n\n")
        out.write("# New cells: name, master and pin connections\n")
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            master, pins = new_cells[name]
            connections = " ".join(f"{{{pin} {layout_net(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{eco_{name.replace(chr(92), '')}}} {master} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("# Changed endpoints: cell, pin and the net that drives it now\n")
        out.write("set eco_endpoints {\n")
        for point in changed:
            name, pin = point
            if name == "PORT":
                sys.exit(f"eco_cones: FAIL output port {pin} changed, which the layout patch does not handle")
            out.write(f"  {{{{{name}}} {pin} {layout_net(points_after[point])}}}\n")
        out.write("}\n\n")
        out.write("# Cells of the frozen netlist that the change leaves without a load\n")
        out.write("set eco_dead_cells {\n")
        for name in sorted(removed):
            out.write(f"  {{{name}}}\n")
        out.write("}\n")

    touched = set(new_nets) | set(reused)
    with open(arguments.report, "w") as out:
        out.write(f"endpoints {len(points_after)}\n")
        out.write(f"endpoints of equal structure {len(same_structure)}\n")
        out.write(f"endpoints of the changed modules proved equal {len(proved)}\n")
        out.write(f"endpoints outside them equal in {MASK_BITS} random cycles {len(same_simulation)}\n")
        out.write(f"endpoints changed {len(changed)}\n")
        out.write(f"cells added {len(new_cells)}\n")
        out.write(f"cells removed {len(removed)}\n")
        out.write(f"nets new {len(new_nets)}\n")
        out.write(f"nets reused {len(reused)}\n")
        out.write(f"nets touched {len(touched) + len(changed)}\n")
        for point in changed:
            out.write(f"changed {point[0]} {point[1]}\n")
        for point in same_simulation:
            out.write(f"restructured {point[0]} {point[1]}\n")
    for line in open(arguments.report):
        if not line.startswith(("changed ", "restructured ")):
            print(f"eco_cones:   {line.rstrip()}")
    print(f"eco_cones: wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
