#!/usr/bin/env python3
"""Spare report fault cases"""

import argparse
import re
import sys
from pathlib import Path

DEFAULT_TARGETS = {
    "missing-cell": ("spare_g05_xor0", None),
    "rail-input": ("spare_g11_nand1", "B"),
    "open-input": ("spare_g11_nand1", "B"),
    "used-on-tie": ("spare_g43_nor1", "A"),
}
HIGH_FAMILIES = {"nand", "and", "aoi", "oai"}


class FaultError(Exception):
    pass


def name_pattern(name):
    """A DEF name as written, where any character may carry an escape."""
    return "".join(r"\\?" + re.escape(character) for character in name)


def section(text, name):
    header = re.compile(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", re.M).search(text)
    if not header:
        raise FaultError(f"no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise FaultError(f"{name} has no END {name}")
    return header, end.start()


def net_of(body, position):
    start = body.rfind(";", 0, position) + 1
    return re.compile(r"\s*-\s+(\S+)").match(body, start).group(1)


def remove_connections(text, instance, pin=None):
    """Drop the instance's connections (or one pin's) from NETS; return the text and what went."""
    header, end = section(text, "NETS")
    body = text[header.end():end]
    pattern = re.compile(r"\(\s*" + name_pattern(instance) + r"\s+(" + (name_pattern(pin) if pin else r"\S+") + r")\s*\)[ \t]*")
    removed = [(match.group(1), net_of(body, match.start()), match.group(0).strip()) for match in pattern.finditer(body)]
    body = pattern.sub("", body)
    return text[:header.end()] + body + text[end:], removed


def missing_cell(text, instance):
    header, end = section(text, "COMPONENTS")
    body = text[header.end():end]
    pattern = re.compile(r"^[ \t]*-[ \t]+" + name_pattern(instance) + r"[ \t]+(\S+)[^;]*;[ \t]*\n", re.M)
    found = pattern.findall(body)
    if len(found) != 1:
        raise FaultError(f"{len(found)} components named {instance}")
    body = pattern.sub("", body)
    count = f"COMPONENTS {int(header.group(1)) - 1} ;"
    text = text[:header.start()] + count + body + text[end:]
    print(f"spare faults: removed component {instance} ({found[0]}), now {count}")

    # Drop its pins from the nets
    text, removed = remove_connections(text, instance)
    for pin, net, _ in removed:
        print(f"spare faults: removed {instance} {pin} from net {net}")
    return text


def input_off_tie(text, instance, pin, rail):
    text, removed = remove_connections(text, instance, pin)
    if len(removed) != 1:
        raise FaultError(f"{instance} {pin} is on {len(removed)} nets, not one")
    _, net, connection = removed[0]
    if not rail:
        print(f"spare faults: removed {instance} {pin} from net {net}, so it is open")
        return text

    # Add the pin to the rail's connections in SPECIALNETS
    header, end = section(text, "SPECIALNETS")
    statement = re.compile(r"^([ \t]*-[ \t]+" + re.escape(rail) + r")(?=\s)", re.M).search(text, header.end(), end)
    if not statement:
        raise FaultError(f"no special net {rail}")
    text = text[:statement.end()] + " " + connection + text[statement.end():]
    print(f"spare faults: moved {instance} {pin} from net {net} to the special net {rail}")
    return text


def tie_net(instance):
    """The group tie net that a spare input belongs on, by the spare's name."""
    match = re.match(r"^spare_g(\d\d)_([a-z]+)\d*$", instance)
    if not match:
        raise FaultError(f"{instance} is not a spare, so its tie net can't be named")
    return f"spare_g{match.group(1)}_{'hi' if match.group(2) in HIGH_FAMILIES else 'lo'}"


def used_on_tie(text, instance, pin, tie):
    text, removed = remove_connections(text, instance, pin)
    if len(removed) != 1:
        raise FaultError(f"{instance} {pin} is on {len(removed)} nets, not one")
    _, net, connection = removed[0]
    if re.match(r"^spare_g\d\d_(lo|hi)$", net):
        raise FaultError(f"{instance} {pin} is already on the tie net {net}, so it is not a used input")

    # Add the pin to the tie net's connections in NETS
    header, end = section(text, "NETS")
    statement = re.compile(r"^([ \t]*-[ \t]+" + name_pattern(tie) + r")(?=\s)", re.M).search(text, header.end(), end)
    if not statement:
        raise FaultError(f"no net {tie}")
    text = text[:statement.end()] + " " + connection + text[statement.end():]
    print(f"spare faults: moved {instance} {pin} from net {net} back to the tie net {tie}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="DEF to copy")
    parser.add_argument("target", type=Path, help="faulty copy to write")
    parser.add_argument("--fault", required=True, choices=sorted(DEFAULT_TARGETS))
    parser.add_argument("--instance", help="spare instance to change, by default the case's own")
    parser.add_argument("--pin", help="input pin to move, by default the case's own")
    parser.add_argument("--rail", default="VSS", help="special net for rail-input")
    parser.add_argument("--tie", help="tie net for used-on-tie, by default the group's own for the pin")
    args = parser.parse_args()
    instance = args.instance or DEFAULT_TARGETS[args.fault][0]
    pin = args.pin or DEFAULT_TARGETS[args.fault][1]

    print(f"spare faults: {args.fault} on {instance}{' ' + pin if pin and args.fault != 'missing-cell' else ''}, "
          f"reading {args.source}")
    try:
        text = args.source.read_text()
        if args.fault == "missing-cell":
            text = missing_cell(text, instance)
        elif args.fault == "used-on-tie":
            text = used_on_tie(text, instance, pin, args.tie or tie_net(instance))
        else:
            text = input_off_tie(text, instance, pin, args.rail if args.fault == "rail-input" else None)
        args.target.parent.mkdir(parents=True, exist_ok=True)
        args.target.write_text(text)
    except (FaultError, OSError) as error:
        print(f"spare faults: FAIL {error}")
        sys.exit(1)
    print(f"spare faults: wrote {args.target}")


if __name__ == "__main__":
    main()
