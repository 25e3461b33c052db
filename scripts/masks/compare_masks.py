#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_masks.py: layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Metal and via layers of IHP SG13G2
# ----------------------------------------------------------------------------

# GDS layer numbers and purposes as the kit's layer table gives them
METAL_LAYERS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
VIA_LAYERS = {
    "Via1":      19,
    "Via2":      29,
    "Via3":      49,
    "Via4":      66,
    "TopVia1":   125,
    "TopVia2":   133,
}

# A metal layer may change in its mask shapes (drawing, filler, slit), in the
# fill blockage that steers its filler (nofill) and in its connectivity marks
# (label, pin, text), which move with the wires. Its other purposes (net,
# boundary, mask, OPC, noqrc, res, iprobe, diffprb) mark devices, extraction
# or mask making and are not touched by a reroute, so a change there fails
# and must be looked at. The kit gives the via layers no purpose but drawing
# that reaches the mask.
METAL_PURPOSES = {
    "drawing":   0,
    "label":     1,
    "pin":       2,
    "filler":    22,
    "nofill":    23,
    "slit":      24,
    "text":      25,
}
VIA_PURPOSES = {
    "drawing":   0,
}

# ----------------------------------------------------------------------------
# Limits of the windowed comparison
# ----------------------------------------------------------------------------

# A cell that differs and is placed more often than this, or a layer with more
# difference windows, is compared over the whole die.
PLACEMENT_LIMIT = 10000
WINDOW_LIMIT    = 50000
TILE_UM         = 500.0

# Without Verbose the diff reports no single shape or instance.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
              | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails)


class InputError(Exception):
    pass


def layer_class(layer, datatype):
    if layer in METAL_LAYERS.values() and datatype in METAL_PURPOSES.values():
        return "metal"
    if layer in VIA_LAYERS.values() and datatype in VIA_PURPOSES.values():
        return "via"
    return "-"


def read_layer_map(path):
    if not os.path.isfile(path):
        raise InputError(f"missing layer map {path}")
    kit_numbers = {**METAL_LAYERS, **VIA_LAYERS}
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise InputError(f"{path}:{number}: cannot read the line '{line.strip()}'")
            name, purpose = fields[0], fields[1]
            key = (int(fields[2]), int(fields[3]))

            # The map must agree with the kit's numbers of the metal and via
            # layers, which decide the verdict.
            base = (purpose if name == "NAME" else name).split("/")[0]
            if base in kit_numbers and key[0] != kit_numbers[base]:
                raise InputError(f"{path}:{number}: {base} on layer {key[0]}, "
                                 f"but the kit has it on {kit_numbers[base]}")

            if key not in names:
                names[key] = [name, purpose]
            elif names[key][0] == name and purpose not in names[key][1].split(","):
                names[key][1] += "," + purpose
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise InputError(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


# ----------------------------------------------------------------------------
# Flat counts from the placements of every cell
# ----------------------------------------------------------------------------

def flat_counts(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placed[child] = placed.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        shapes = texts = 0
        for index, count in placed.items():
            cell_shapes = layout.cell(index).shapes(layer)
            size = cell_shapes.size()
            if size:
                cell_texts = db.Texts(cell_shapes).count()
                shapes += count * (size - cell_texts)
                texts += count * cell_texts
        counts[layer] = (shapes, texts)
    return counts


# ----------------------------------------------------------------------------
# Differences between the cells of the two layouts
# ----------------------------------------------------------------------------

# Cells are matched by name. Every shape or instance that one side holds and
# the other lacks is kept as a box in its cell, per layer. A layer that has
# no such box is equal when flattened.
def cell_differences(layouts, tops, layers):
    found = collections.defaultdict(list)
    current = {"cells": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_old, cell_new):
        current["cells"] = (cell_old.cell_index(), cell_new.cell_index())

    def begin_layer(info, index_old, index_new):
        current["layer"] = (info.layer, info.datatype)

    def shape_in(side):
        def record(shape, property_id):
            found[current["layer"]].append((side, current["cells"][side], shape.bbox()))
        return record

    def instance_in(side):
        def record(array, property_id):
            for key, indexes in layers.items():
                box = array.bbox(layouts[side], indexes[side])
                if not box.empty():
                    found[key].append((side, current["cells"][side], box))
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", shape_in(0))
        setattr(diff, f"on_{kind}_in_b_only", shape_in(1))
    diff.on_instance_in_a_only = instance_in(0)
    diff.on_instance_in_b_only = instance_in(1)
    diff.compare(tops[0], tops[1], DIFF_FLAGS, 0)
    return found


# Transformations of each cell into the top, or None past the limit
def placements(layout, top, indexes):
    placed = {index: [] for index in indexes}
    if top.cell_index() in placed:
        placed[top.cell_index()] = [db.ICplxTrans()]
    targets = [index for index in indexes if index != top.cell_index()]
    if not targets:
        return placed
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = targets
    while not iterator.at_end():
        index = iterator.inst_cell().cell_index()
        if placed.get(index) is not None:
            if len(placed[index]) >= PLACEMENT_LIMIT:
                placed[index] = None
            else:
                placed[index].append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    return placed


# ----------------------------------------------------------------------------
# XOR and text comparison of one layer
# ----------------------------------------------------------------------------

def text_keys(texts):
    return collections.Counter((text.string, text.trans.disp.x, text.trans.disp.y)
                               for text in texts.each())


def texts_differing(old, new):
    return sum((old - new).values()) + sum((new - old).values())


def compare_windows(layouts, tops, indexes, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    window.merge()
    regions, texts = [], []
    for side in (0, 1):
        shapes = db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side], window, False)
        regions.append(db.Region(shapes) & window)
        shapes = db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side], window, False)
        texts.append(text_keys(db.Texts(shapes)))
    return (regions[0] ^ regions[1]).area(), texts_differing(*texts)


def compare_full(layouts, tops, indexes, threads):
    xor = db.Region()
    processor = db.TilingProcessor()
    processor.input("old", layouts[0], tops[0].cell_index(), indexes[0])
    processor.input("new", layouts[1], tops[1].cell_index(), indexes[1])
    processor.output("xor", xor)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(xor, old ^ new)")
    processor.execute("XOR")
    texts = [text_keys(db.Texts(tops[side].begin_shapes_rec(indexes[side]))) for side in (0, 1)]
    return xor.area(), texts_differing(*texts)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the release")
    parser.add_argument("new", help="GDS of the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--full", action="store_true", help="XOR every layer over the whole die")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    names = read_layer_map(args.layer_map) if args.layer_map else {}
    layouts, tops = [], []
    for path in (args.old, args.new):
        layout, top = read_layout(path, args.top)
        layouts.append(layout)
        tops.append(top)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise InputError(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    dbu = layouts[0].dbu
    read_seconds = time.time() - start

    # Layers of both files, made on the side that lacks them
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = {}
    for key in keys:
        indexes = []
        for layout in layouts:
            index = layout.find_layer(*key)
            indexes.append(layout.insert_layer(db.LayerInfo(*key)) if index is None else index)
        layers[key] = tuple(indexes)
    counts = [flat_counts(layout, top) for layout, top in zip(layouts, tops)]

    # Windows of the differences, placed in the top
    differences = {} if args.full else cell_differences(layouts, tops, layers)
    placed = []
    for side in (0, 1):
        indexes = {index for records in differences.values()
                   for record_side, index, box in records if record_side == side}
        placed.append(placements(layouts[side], tops[side], indexes))

    # Comparison
    print(f"old  {args.old}")
    print(f"new  {args.new}")
    print(f"top  {args.top}, texts compared by string and position")
    print()
    print(f"{'name':<12} {'purpose':<25} {'gds':<8} {'class':<6} {'shapes old':>11} {'shapes new':>11} "
          f"{'texts old':>10} {'texts new':>10} {'xor um2':>14} {'text diff':>9}  {'compared':<14} result")
    changed = []
    for key, indexes in layers.items():
        shapes = [counts[side][indexes[side]] for side in (0, 1)]
        if not any(shapes[0] + shapes[1]):
            continue

        boxes = []
        whole = args.full
        for side, index, box in differences.get(key, []):
            transforms = placed[side][index]
            if transforms is None:
                whole = True
                break
            boxes.extend(box.transformed(transform) for transform in transforms)
        if whole or len(boxes) > WINDOW_LIMIT:
            area, texts = compare_full(layouts, tops, indexes, args.threads)
            method = "full"
        elif boxes:
            area, texts = compare_windows(layouts, tops, indexes, boxes)
            method = f"windows {len(boxes)}"
        else:
            area, texts = 0, 0
            method = "cells"

        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "-"))
        label = f"{name} {key[0]}/{key[1]}" if key in names else name
        result = "CHANGED" if area or texts else "same"
        if result == "CHANGED":
            changed.append((key, label))
        print(f"{name:<12} {purpose:<25} {f'{key[0]}/{key[1]}':<8} {layer_class(*key):<6} "
              f"{shapes[0][0]:>11} {shapes[1][0]:>11} {shapes[0][1]:>10} {shapes[1][1]:>10} "
              f"{area * dbu * dbu:>14.6f} {texts:>9}  {method:<14} {result}")

    # Verdict
    print()
    print("changed layers: " + (", ".join(label for key, label in changed) if changed else "none"))
    print(f"compared in {time.time() - start:.1f} s (reading {read_seconds:.1f} s)")
    failures = [label for key, label in changed if layer_class(*key) == "-"]
    for label in failures:
        print(f"FAIL masks: layer {label} changed, which is not a metal or via layer")
    if not failures:
        print(f"PASS masks: only metal and via layers changed ({len(changed)} layers)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"compare_masks: {error}", file=sys.stderr)
        sys.exit(2)
