"""Masks to cut between two GDS files of a metal-only change."""

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

from gds_layers import layer_names

# Layers that a metal-only change may touch, any datatype
METAL_ONLY = {f"M{number}" for number in range(2, 8)} | {f"V{number}" for number in range(1, 7)}

# A cell that draws only on these layers is a via of the router
ROUTING = METAL_ONLY | {"M1"}

START = time.monotonic()


def say(message):
    print(f"masks: {message} ({time.monotonic() - START:.0f} s)", flush=True)


class CheckError(Exception):
    pass


def kit_names(lyt):
    """Names of the technology's layer map, completed from its layer properties file."""
    names = layer_names(lyt)
    properties = ElementTree.parse(lyt).getroot().findtext("layer-properties_file")
    if not properties:
        return names
    path = Path(lyt).parent / properties.strip()
    for element in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", element.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", element.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def mask_of(name):
    return re.split(r"[.\s]", name)[0]


def read_gds(path, role):
    say(f"reading the {role} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CheckError(f"{path} holds {len(tops)} top cells, not one")
    return layout, tops[0]


def shape_key(shape):
    """Exact text of one shape, and whether it is a label."""
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}", True
    if shape.is_box():
        return f"box {shape.box}", False
    if shape.is_path():
        return f"path {shape.path}", False
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}", False
    return f"other {shape}", False


def instance_key(instance, signatures):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    key = f"{signatures[instance.cell_index]} {trans}"
    if instance.is_regular_array():
        key += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


class Side:
    """One GDS file: its cells by content, the top cell's instances and shapes by key."""

    def __init__(self, path, role):
        self.role = role
        self.layout, self.top = read_gds(path, role)
        layout = self.layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not self.top.bbox(index).empty() or self.top.shapes(index).size():
                self.layers[(info.layer, info.datatype)] = index

        # Hash every cell below the top by content
        self.signatures = {}
        self.drawn = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index == self.top.cell_index():
                continue
            cell = layout.cell(cell_index)
            parts = []
            for key, index in self.layers.items():
                parts.extend(f"{key[0]}/{key[1]} {shape_key(shape)[0]}" for shape in cell.shapes(index).each())
            parts.extend(f"cell {instance_key(instance, self.signatures)}" for instance in cell.each_inst())
            self.signatures[cell_index] = hashlib.sha1("\n".join(sorted(parts)).encode()).hexdigest()
            self.drawn[cell_index] = [key for key, index in self.layers.items() if not cell.bbox(index).empty()]

        # Group the top cell's instances and shapes by key
        self.instances = defaultdict(list)
        for instance in self.top.each_inst():
            self.instances[instance_key(instance, self.signatures)].append(instance)
        self.shapes = {}
        for key, index in self.layers.items():
            groups = defaultdict(list)
            for shape in self.top.shapes(index).each():
                groups[shape_key(shape)].append(shape)
            self.shapes[key] = groups
        say(f"{self.role}: top cell {self.top.name}, {layout.cells() - 1} cells below it, "
            f"{self.top.child_instances()} instances, {sum(self.top.shapes(index).size() for index in self.layers.values())} "
            f"shapes in the top cell, {len(self.layers)} layers")

    def is_via(self, cell_index, names):
        return all(mask_of(names.get(key, "")) in ROUTING and key[1] == 0 for key in self.drawn[cell_index])


def unmatched(first, second):
    """Items of first that second lacks, counting repeats."""
    for key, items in first.items():
        extra = len(items) - len(second.get(key, ()))
        if extra > 0:
            yield from items[len(items) - extra:]


def layer_xor(start, new, key, boxes):
    """Exact difference of one layer, inside the boxes of every unmatched shape and instance.

    Outside these boxes both files hold the same shapes and instances, so the whole
    difference lies inside them and the rest of the layer need not be merged.
    """
    window = db.Region()
    for box in boxes:
        window.insert(box)
    window.merge()
    clipped = []
    for side in (start, new):
        index = side.layers.get(key)
        if index is None:
            clipped.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(side.layout, side.top, index, window, False)
        clipped.append(db.Region(shapes) & window)
    return clipped[0] ^ clipped[1]


def compare(start, new, names):
    rows = {key: {"cells": 0, "texts": 0, "shapes": 0, "boxes": []} for key in set(start.layers) | set(new.layers)}
    placed = {}

    # Instances only on one side: a placed cell counts on every layer it draws
    for side, other in ((start, new), (new, start)):
        placed[side.role] = []
        for instance in unmatched(side.instances, other.instances):
            cell_index = instance.cell_index
            is_via = side.is_via(cell_index, names)
            if not is_via:
                placed[side.role].append(instance)
            for key in side.drawn[cell_index]:
                rows[key]["shapes" if is_via else "cells"] += 1
                rows[key]["boxes"].append(instance.bbox(side.layers[key]))

    # Top cell shapes only on one side
    for side, other in ((start, new), (new, start)):
        for key, groups in side.shapes.items():
            for shape in unmatched(groups, other.shapes.get(key, {})):
                if shape.is_text():
                    rows[key]["texts"] += 1
                else:
                    rows[key]["shapes"] += 1
                    rows[key]["boxes"].append(shape.bbox())
    say(f"placed cell instances only in the start GDS: {len(placed['start'])}, only in the new GDS: {len(placed['new'])}")

    # Geometry of each layer that has an unmatched item
    area_unit = start.layout.dbu ** 2
    for key in sorted(rows):
        row = rows[key]
        row["polygons"], row["area"] = 0, 0.0
        if row["boxes"]:
            difference = layer_xor(start, new, key, row["boxes"])
            row["polygons"], row["area"] = difference.count(), difference.area() * area_unit
            say(f"{names.get(key, '-')} {key[0]}/{key[1]}: {len(row['boxes'])} unmatched items, "
                f"{row['polygons']} polygons differ")
    return rows, placed


def describe(side, instance):
    box = instance.dbbox()
    return f"{instance.cell.name} at ({box.left:.3f}, {box.bottom:.3f}) only in the {side} GDS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the release the change starts from")
    parser.add_argument("new", help="GDS of the changed release")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    arguments = parser.parse_args()

    for role, path in (("start", arguments.start), ("new", arguments.new), ("layer map", arguments.lyt)):
        if not Path(path).is_file():
            print(f"FAIL masks: no {role} file at {path}")
            return 1
    try:
        names = kit_names(arguments.lyt)
        say(f"{len(names)} layer names from {arguments.lyt} and its layer properties")
        start = Side(arguments.start, "start")
        new = Side(arguments.new, "new")
        if start.layout.dbu != new.layout.dbu:
            raise CheckError(f"database units differ: {start.layout.dbu} um and {new.layout.dbu} um")
        rows, placed = compare(start, new, names)
    except (CheckError, OSError, ElementTree.ParseError, ValueError) as error:
        print(f"FAIL masks: {error}")
        return 1

    # Report every layer
    print(f"{'layer':16} {'gds':>7} {'cells':>7} {'texts':>7} {'shapes':>8} {'polygons':>9} {'area_um2':>12}")
    differing = []
    for key in sorted(rows):
        row = rows[key]
        name = names.get(key, "-")
        print(f"{name:16} {key[0]:>3}/{key[1]:<3} {row['cells']:7d} {row['texts']:7d} {row['shapes']:8d} "
              f"{row['polygons']:9d} {row['area']:12.6f}")
        if row["cells"] or row["texts"] or row["polygons"]:
            differing.append(key)

    # Judge
    unnamed = [key for key in sorted(rows) if key not in names]
    base = [key for key in differing if key in names and mask_of(names[key]) not in METAL_ONLY]
    masks = list(dict.fromkeys(mask_of(names.get(key, f"{key[0]}/{key[1]}")) for key in differing))
    print(f"masks: to cut: {' '.join(masks) if masks else 'none'}")
    for role in ("start", "new"):
        for instance in placed[role][:5]:
            print(f"masks: placed cell {describe(role, instance)}")
    faults = []
    if unnamed:
        faults.append("no name in the layer map for " + " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
                      + ", so these layers cannot be judged")
    if base:
        faults.append("base layers differ: " + ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in base))
    if placed["start"] or placed["new"]:
        faults.append(f"placed cells: {len(placed['start'])} only in the start GDS, {len(placed['new'])} only in the new GDS")
    if faults:
        print("FAIL masks: " + "; ".join(faults))
        return 1
    print(f"PASS masks: {len(rows)} layers compared, {len(differing)} differ, none below V1, "
          f"{len(masks)} masks to cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
