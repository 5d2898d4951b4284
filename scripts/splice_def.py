#!/usr/bin/env python3
"""Splice routed nets into a DEF"""

import argparse
import re
import sys


# Entries of a DEF's NETS section by name, with the text around them
def nets_section(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, flags=re.M)
    end = re.search(r"^END NETS\n", text, flags=re.M)
    if not start or not end:
        sys.exit(f"splice_def: FAIL no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", body, flags=re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if sum(len(entry) for entry in entries.values()) != len(body):
        sys.exit(f"splice_def: FAIL the NETS section of {path} holds text outside its entries")
    return text[:start.end()], order, entries, text[end.start():]


def pins_of(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    head, order, patched, tail = nets_section(arguments.patched)
    _, _, routed, _ = nets_section(arguments.routed)
    print(f"splice_def: {len(changed)} changed nets from {arguments.routed} into {len(order)} nets of {arguments.patched}")
    for name in changed:
        key = name if name in patched else name.replace("[", "\\[").replace("]", "\\]")
        if key not in patched or key not in routed:
            sys.exit(f"splice_def: FAIL net {name} is not in both DEFs")
        if "+ ROUTED" in patched[key]:
            sys.exit(f"splice_def: FAIL net {name} is still routed in {arguments.patched}")
        if "+ ROUTED" not in routed[key]:
            sys.exit(f"splice_def: FAIL net {name} has no routing in {arguments.routed}")
        if pins_of(patched[key]) != pins_of(routed[key]):
            sys.exit(f"splice_def: FAIL net {name} has other pins in the two DEFs")
        patched[key] = routed[key]
    with open(arguments.output, "w") as out:
        out.write(head)
        for name in order:
            out.write(patched[name])
        out.write(tail)
    print(f"splice_def: wrote {arguments.output}, every other net as in {arguments.patched}")


if __name__ == "__main__":
    main()
