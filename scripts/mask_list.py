#!/usr/bin/env python3
"""Mask list of a layout change"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

PLATFORM_KLAYOUT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
LYP_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$")
LYT_ENTRY = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")


class CompareError(Exception):
    pass


def read_layer_names(paths):
    """Mask name and purpose of every layer/datatype, the first file naming it winning."""
    names = {}
    for path in paths:
        try:
            text = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise CompareError(f"can't read the layer names in {path}: {error}")
        if path.suffix == ".lyp":
            try:
                root = ElementTree.fromstring(text)
            except ElementTree.ParseError as error:
                raise CompareError(f"{path}: {error}")
            for properties in root.iter("properties"):
                source = SOURCE.match(properties.findtext("source") or "")
                name = (properties.findtext("name") or "").strip()
                if not source or not name:
                    continue
                words = LYP_NAME.match(name)
                mask, purpose = (words.group(1), words.group(2)) if words else (name.split()[0], " ".join(name.split()[1:]))
                names.setdefault((int(source.group(1)), int(source.group(2))), (mask, purpose or "drawing"))
        else:
            for name, layer, datatype in LYT_ENTRY.findall(text):
                mask, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (mask, purpose.lower() or "drawing"))
    if not names:
        raise CompareError(f"no layer names in {', '.join(str(path) for path in paths)}")
    return names


def read_layout(path, say):
    start = time.time()
    if not path.is_file():
        raise CompareError(f"can't read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"can't read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), not one")
    top = tops[0]
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    if top.child_instances() == 0 and shapes == 0:
        raise CompareError(f"{path}: the top cell {top.name} is empty")
    say(f"mask list: {path}: top cell {top.name}, {top.child_instances()} instances, {shapes} own shapes, "
        f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, read in {time.time() - start:.1f} s")
    return layout, top


class Differences:
    """Shapes and instances found in one layout only, counted against the layers they hold."""

    def __init__(self, before, after, top):
        self.layouts = {"before": before, "after": after}
        self.top = top
        self.windows = defaultdict(list)
        self.whole = set()
        self.shapes = defaultdict(Counter)
        self.instances = defaultdict(Counter)
        self.cells = defaultdict(Counter)
        self.changed_cells = defaultdict(Counter)
        self.problems = []
        self.held = {}
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_before, cell_after):
        self.cell = (cell_before or cell_after).name

    def begin_layer(self, info, index_before, index_after):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(shape, properties):
            self.shapes[self.layer][side] += 1
            self.changed_cells[self.cell][side] += 1
            self.window(self.layer, shape.bbox())
        return record

    def instance(self, side):
        def record(array, properties):
            layout = self.layouts[side]
            count = array.size()
            self.cells[layout.cell(array.cell_index).name][side] += count
            if self.cell != self.top:
                self.changed_cells[self.cell][side] += count
            box = array.bbox(layout)
            for layer in self.held_layers(side, array.cell_index):
                self.instances[layer][side] += count
                self.window(layer, box)
        return record

    def window(self, layer, box):
        """Note where a layer may differ, in top cell coordinates, or the whole layer for a child cell."""
        if self.cell == self.top:
            self.windows[layer].append(box)
        else:
            self.whole.add(layer)

    def held_layers(self, side, index):
        """Layers with a shape anywhere below a cell, once per cell."""
        if (side, index) not in self.held:
            layout = self.layouts[side]
            cell = layout.cell(index)
            self.held[side, index] = [(info.layer, info.datatype) for layer, info in zip(layout.layer_indexes(), layout.layer_infos())
                                      if not cell.begin_shapes_rec(layer).at_end()]
        return self.held[side, index]

    def layers(self):
        return sorted(set(self.shapes) | set(self.instances))


def compare(before, after, top):
    differences = Differences(before, after, top)
    diff = db.LayoutDiff()
    diff.on_begin_cell(differences.begin_cell)
    diff.on_begin_layer(differences.begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(differences.shape("before"))
        getattr(diff, f"on_{kind}_in_b_only")(differences.shape("after"))
    diff.on_instance_in_a_only(differences.instance("before"))
    diff.on_instance_in_b_only(differences.instance("after"))
    diff.on_dbu_differs(lambda dbu_before, dbu_after: differences.problems.append(
        f"the database units differ ({dbu_before:g} and {dbu_after:g} um)"))

    # Compare cell by cell under the same name, so the 113k placements and the via cells
    # are never flattened. A missing layer is reported shape by shape, boxes and paths
    # as polygons, so the counts follow the geometry rather than how it was written.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    diff.compare(before, after, flags)
    return differences


def merged_change(before, after, layer, windows):
    """Area in um2 and pieces where the merged shapes of a layer differ.

    Shapes common to both files cancel, so the difference can only lie inside the
    windows of the shapes and instances found in one file only, and only those are flattened.
    """
    regions = []
    for layout in (before, after):
        index = layout.find_layer(db.LayerInfo(*layer))
        if index is None:
            regions.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), [index], windows, False)
        regions.append(db.Region(shapes))
    change = (regions[0] ^ regions[1]) & windows
    return change.area() * before.dbu * before.dbu, change.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="GDS of the base release")
    parser.add_argument("--after", type=Path, required=True, help="GDS of the fixed release")
    parser.add_argument("--allow", nargs="+", required=True, metavar="LAYER", help="layer names that may differ (M1 V1 M2 ...)")
    parser.add_argument("--layers", type=Path, nargs="+",
                        default=[PLATFORM_KLAYOUT / "asap7.lyp", PLATFORM_KLAYOUT / "asap7.lyt"],
                        help="KLayout layer properties (.lyp) or technology (.lyt) files that name the layers")
    parser.add_argument("--output", type=Path, help="also write the mask list to this file")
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

    # Read the layer names and both layouts
    start = time.time()
    try:
        names = read_layer_names(args.layers)
        say(f"mask list: {len(names)} layers named in {' '.join(str(path) for path in args.layers)}")
        masks = list(dict.fromkeys(mask for mask, _ in names.values()))
        unknown = [name for name in args.allow if name not in masks]
        if unknown:
            raise CompareError(f"allowed layers without a GDS layer: {' '.join(unknown)}")
        say(f"mask list: allowed to differ {' '.join(args.allow)}")
        before, top_before = read_layout(args.before, say)
        after, top_after = read_layout(args.after, say)
        if top_before.name != top_after.name:
            raise CompareError(f"the top cells differ ({top_before.name} and {top_after.name})")
    except CompareError as error:
        fail(str(error))
        finish()

    # Compare the layouts
    say("mask list: comparing")
    differences = compare(before, after, top_before.name)
    for problem in differences.problems:
        fail(problem)
    say(f"mask list: compared in {time.time() - start:.1f} s")

    # Check the merged geometry of each differing layer inside its windows
    geometry = {}
    if not failures:
        say("mask list: checking the merged geometry where the layers differ")
        for layer in differences.layers():
            if layer in differences.whole:
                windows = db.Region(top_before.bbox()) + db.Region(top_after.bbox())
            else:
                windows = db.Region()
                for box in differences.windows[layer]:
                    windows.insert(box)
            geometry[layer] = merged_change(before, after, layer, windows.merged())
        say(f"mask list: geometry checked in {time.time() - start:.1f} s")

    # List the layers that differ
    layers = differences.layers()
    say(f"layers that differ: {len(layers)}")
    say(f"  {'layer':8s} {'name':16s} {'shapes':>7s} {'before':>7s} {'after':>7s} {'instances':>10s} {'before':>7s} {'after':>7s}"
        f" {'changed um2':>12s} {'pieces':>7s}")
    unnamed = []
    refused = []
    differing = []
    for layer in layers:
        shapes = differences.shapes[layer]
        instances = differences.instances[layer]
        mask, purpose = names.get(layer, (None, None))
        if mask is None:
            unnamed.append(f"{layer[0]}/{layer[1]}")
        elif mask not in args.allow:
            refused.append(mask)
        if mask:
            differing.append(mask)
        label = f"{mask} {purpose}" if mask else "(no name)"
        area, pieces = geometry.get(layer, (0.0, 0))
        say(f"  {layer[0]:>3d}/{layer[1]:<4d} {label:16s} {sum(shapes.values()):7d} {shapes['before']:7d} {shapes['after']:7d} "
            f"{sum(instances.values()):10d} {instances['before']:7d} {instances['after']:7d} {area:12.5f} {pieces:7d}")

    # Show which cells were placed differently and which changed inside
    if differences.cells:
        say("instances in one layout only, by cell")
        for cell, counts in sorted(differences.cells.items()):
            say(f"  {cell:40s} {counts['before']:6d} before only {counts['after']:6d} after only")
    changed = sorted(cell for cell in differences.changed_cells if cell != top_before.name)
    if changed:
        say(f"cells below the top whose content differs: {' '.join(changed)}")

    # Judge by the written shapes and instances, because a change that merges away
    # (a via pad inside a pin, a filler moved within a row) still changes the mask data
    reshaped = {names[layer][0] for layer, (area, pieces) in geometry.items() if pieces and layer in names}
    differing = [mask for mask in masks if mask in differing]
    say(f"masks: {' '.join(differing) or 'none'}")
    say(f"masks whose merged geometry changes: {' '.join(mask for mask in differing if mask in reshaped) or 'none'}")
    same = [mask for mask in differing if mask not in reshaped]
    if same:
        say(f"masks with other shapes but the same merged geometry: {' '.join(same)}")
    if unnamed:
        fail(f"layers without a name differ: {' '.join(unnamed)}")
    if refused:
        fail(f"layers outside the allowed list differ: {' '.join(mask for mask in masks if mask in refused)}")
    if not layers:
        fail("no layer differs, so the two files hold the same layout")
    finish()


if __name__ == "__main__":
    main()
