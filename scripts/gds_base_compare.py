#!/usr/bin/env python3
"""Compares two GDS files of the block on their base layers, which a metal-only fix must leave unchanged."""
import argparse
import sys
import time

import klayout.db as db

# Layers that a metal-only fix may rewire, by GDS layer number in the kit's layer map (asap7.lyp), with
# every datatype (drawing, pin, label, net, blockage): M2 to M9 and the vias V1 to V9.
#
# M1 and V0 count as base. The router works from M2 up, so a spare is wired through V1 onto its M1 pins
# and the M1 rails stay as placement and the grid made them. Every other M1 and V0 shape is drawn inside
# a cell, and changes only when a cell is moved, swapped or drawn again, which a metal-only fix must not do.
REWIRED_METALS = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
REWIRED_VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
REWIRED = {**REWIRED_METALS, **REWIRED_VIAS}

parser = argparse.ArgumentParser()
parser.add_argument("gds_a")
parser.add_argument("gds_b")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=60.0, help="tile edge in um")
parser.add_argument("--list-rewired", action="store_true",
                    help="also compare the rewirable layers and list those that differ, without judging them")
arguments = parser.parse_args()


def fail(message):
    print(f"GDS BASE FAIL: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def present_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layers


start = time.time()
layout_a, top_a = read(arguments.gds_a)
layout_b, top_b = read(arguments.gds_b)
print(f"A: {arguments.gds_a}, top {top_a.name}, dbu {layout_a.dbu}")
print(f"B: {arguments.gds_b}, top {top_b.name}, dbu {layout_b.dbu}")
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} and {top_b.name}")
layers_a = present_layers(layout_a, top_a)
layers_b = present_layers(layout_b, top_b)
base = sorted(key for key in set(layers_a) | set(layers_b) if key[0] not in REWIRED)
rewired = sorted(key for key in set(layers_a) | set(layers_b) if key[0] in REWIRED)
print(f"base layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in base)}")
print(f"left out as rewirable: {' '.join(f'{layer}/{datatype}' for layer, datatype in rewired)}")
if not base:
    fail("no base layer with shapes in either file")

# Flat XOR of a layer, in tiles: the merged difference
frame = top_a.dbbox().enlarged(1.0, 1.0) + top_b.dbbox().enlarged(1.0, 1.0)


def difference_of(key):
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.frame = frame
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    processor.input("a", top_a.begin_shapes_rec(layers_a[key]))
    processor.input("b", top_b.begin_shapes_rec(layers_b[key]))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    difference.merge()
    return difference


def describe(difference):
    box = difference.bbox()
    area = difference.area() * layout_a.dbu ** 2
    return (f"{difference.count()} polygons, {area:.4f} um2, within ({box.left * layout_a.dbu:.3f}, "
            f"{box.bottom * layout_a.dbu:.3f}) to ({box.right * layout_a.dbu:.3f}, {box.top * layout_a.dbu:.3f})")


faults = 0
for key in base:
    name = f"{key[0]}/{key[1]}"
    if key not in layers_a or key not in layers_b:
        print(f"MISSING {name}: shapes only in {'A' if key in layers_a else 'B'}")
        faults += 1
        continue
    difference = difference_of(key)
    if difference.count():
        print(f"DIFF {name}: {describe(difference)}")
        faults += 1
    else:
        print(f"SAME {name}")

# Rewirable layers, listed only
if arguments.list_rewired:
    for key in rewired:
        name = f"{REWIRED[key[0]]} {key[0]}/{key[1]}"
        if key not in layers_a or key not in layers_b:
            print(f"REWIRED {name}: shapes only in {'A' if key in layers_a else 'B'}")
            continue
        difference = difference_of(key)
        print(f"REWIRED {name}: {describe(difference)}" if difference.count() else f"UNCHANGED {name}")

print(f"{len(base)} base layers compared in {time.time() - start:.0f} s")
if faults:
    fail(f"{faults} of {len(base)} base layers differ or are missing")
print(f"GDS BASE PASS: {len(base)} base layers equal")
