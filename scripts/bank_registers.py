#!/usr/bin/env python3
"""Distances of each bank's write and read registers from its pins, and the wires over the valid group."""
import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--report", help="also write the report here")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# Placed components
components = {}
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
    name, master, x, y, orient = match.groups()
    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

# Macro sizes from the kit's abstracts are not read here: the banks and valid macros have fixed sizes.
SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6)}


def macro_box(name):
    master, x, y, _ = components[name]
    width, height = SIZES[master]
    return (x, y, x + width, y + height)


banks = {}
valids = []
for name, (master, x, y, orient) in components.items():
    match = re.search(r"g_bank\[(\d+)\]\.u_sram\.u_macro$", name)
    if match and master == "fakeram_256x128":
        banks[int(match.group(1))] = name
    if master == "fakeregfile_128x64":
        valids.append(name)
if len(banks) != 16 or len(valids) != 8:
    sys.exit(f"bank_registers: found {len(banks)} banks and {len(valids)} valid macros in {arguments.def_file}")


def pin_edge(name):
    # The pins lie along the long edge that faces the pair's channel: east for a mirrored macro, west otherwise.
    x0, y0, x1, y1 = macro_box(name)
    orient = components[name][3]
    edge_x = x1 if orient in ("FN", "S") else x0
    return edge_x, y0, y1


def edge_distance(point, edge):
    edge_x, y0, y1 = edge
    x, y = point
    return abs(x - edge_x) + max(0.0, y0 - y, y - y1)


# Write registers by bank, and read registers, whose packed array synthesis numbers 128 bits a bank
registers = {"write": collections.defaultdict(list), "read": collections.defaultdict(list)}
WRITE = re.compile(r"u_bank_array\.g_bank\[(\d+)\]\.write_data\[\d+\]")
READ = re.compile(r"u_drain_gather\.read_data\[(\d+)\](?:\[(\d+)\])?")
for name, (master, x, y, _) in components.items():
    match = WRITE.search(name)
    if match:
        registers["write"][int(match.group(1))].append((x, y))
    match = READ.search(name)
    if match:
        bank = int(match.group(1)) if match.group(2) is not None else int(match.group(1)) // 128
        registers["read"][bank].append((x, y))

lines = []
lines.append(f"{'bank':>4} {'pin edge x':>10} {'group':>6} {'regs':>5} {'centre x':>9} {'centre y':>9} {'centre dist':>11} {'median':>7} {'p90':>7} {'max':>7}")
for bank in range(16):
    edge = pin_edge(banks[bank])
    for kind in ("write", "read"):
        points = registers[kind][bank]
        if len(points) != 128:
            sys.exit(f"bank_registers: bank {bank} has {len(points)} {kind} registers, not 128")
        centre = (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))
        distances = sorted(edge_distance(p, edge) for p in points)
        lines.append(f"{bank:>4} {edge[0]:>10.1f} {kind:>6} {len(points):>5} {centre[0]:>9.1f} {centre[1]:>9.1f} "
                     f"{edge_distance(centre, edge):>11.1f} {distances[63]:>7.1f} {distances[114]:>7.1f} {distances[-1]:>7.1f}")

# Routed wires over the valid macros
valid_boxes = [macro_box(name) for name in valids]
group = (min(b[0] for b in valid_boxes), min(b[1] for b in valid_boxes), max(b[2] for b in valid_boxes), max(b[3] for b in valid_boxes))
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
over_macros = collections.Counter()
over_group = collections.Counter()
entering = 0
routed_nets = 0
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+)(?: \d+)? \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")


def overlaps(segment, box):
    x0, y0, x1, y1 = segment
    return min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1]


for block in re.split(r"\n\s*- ", nets_section)[1:]:
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])
    on_valid = any(instance.replace("\\", "") in valids for instance, _ in pins)
    segments = []
    for layer, x0, y0, x1, y1 in SEGMENT.findall(block):
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        if (x0, y0) != (x1, y1):
            segments.append((layer, (x0, y0, x1, y1)))
    if not segments:
        continue
    routed_nets += 1
    if on_valid:
        entering += 1
        continue
    layers_over = {layer for layer, segment in segments if any(overlaps(segment, box) for box in valid_boxes)}
    if not layers_over:
        continue
    # A net with a cell inside the group's box serves the group; one without crosses it.
    inside = any(instance.replace("\\", "") in components
                 and group[0] <= components[instance.replace("\\", "")][1] <= group[2]
                 and group[1] <= components[instance.replace("\\", "")][2] <= group[3] for instance, _ in pins)
    kind = "serving" if inside else "crossing"
    over_group[kind] += 1
    for layer in layers_over:
        over_macros[(kind, layer)] += 1
if routed_nets == 0:
    sys.exit(f"bank_registers: no routed net in {arguments.def_file}")

lines.append("")
lines.append(f"valid group {group[0]:.1f} {group[1]:.1f} {group[2]:.1f} {group[3]:.1f} um, routed nets {routed_nets}")
lines.append(f"nets with a valid macro pin: {entering}")
lines.append(f"nets over a valid macro with a cell inside the group's box: {over_group['serving']}")
lines.append(f"nets over a valid macro with no pin inside the group's box (crossing): {over_group['crossing']}")
for kind, layer in sorted(over_macros):
    lines.append(f"  {kind}, {layer} wires over a valid macro: {over_macros[(kind, layer)]}")
report = "\n".join(lines)
print(report)
if arguments.report:
    open(arguments.report, "w").write(report + "\n")
