#!/usr/bin/env python3
"""Static drop at a point split by part of the grid, from a sign-off IR run's segment currents."""

import argparse
import collections
import csv
import heapq
import math
import re

# Kit values in ohms per square and per cut, as the IR analysis takes them
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"M1": 17.2, "M2": 17.2, "M3": 17.2, "M4": 11.8, "M5": 11.8, "M6": 8.2, "M7": 8.2, "M8": 6.3}

# Supply wire widths in um and cuts per via, lower layer first, as the grid step draws them
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.028, "M4": 0.024, "M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 1.6, "M9": 1.6}
CUTS = {"M1": 2, "M2": 3, "M3": 2, "M4": 2, "M5": 2, "M6": 28, "M7": 147, "M8": 196}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PARTS = ["M1/M2 rails", "stack M2-M5", "M5-M7 straps", "M8/M9 mesh"]


def part_of(lower, upper):
    if upper in ("M1", "M2"):
        return PARTS[0]
    if upper in ("M3", "M4") or (lower, upper) == ("M4", "M5"):
        return PARTS[1]
    if upper in ("M5", "M6", "M7") or (lower, upper) == ("M7", "M8"):
        return PARTS[2]
    return PARTS[3]


def read_segments(path):
    graph = collections.defaultdict(list)
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            lower, upper = sorted((layer0, layer1), key=LAYERS.index)
            if lower == upper:
                length = math.hypot(float(x1) - float(x0), float(y1) - float(y0))
                ohms = SHEET[lower] * length / WIDTH[lower]
            else:
                ohms = CUT[lower] / CUTS[lower]
            drop = float(current) * ohms
            part = part_of(lower, upper)
            node0 = (layer0, float(x0), float(y0))
            node1 = (layer1, float(x1), float(y1))
            graph[node0].append((node1, drop, part))
            graph[node1].append((node0, drop, part))
    return graph


def read_sources(path, net):
    text = open(path).read().split(f"sources.{net} = [")[1].split("\n]")[0]
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the ir check")
    parser.add_argument("net", choices=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("bumps", help="the bump feed points that the run used")
    parser.add_argument("points", nargs="+", help="x,y in um of a cell pin on M1")
    args = parser.parse_args()

    graph = read_segments(f"{args.run}/ir/{args.net}.current.csv")
    top = [node for node in graph if node[0] == "M9"]
    starts = {min(top, key=lambda node: (node[1] - x) ** 2 + (node[2] - y) ** 2) for x, y in read_sources(args.bumps, args.net)}

    # The path of least summed |I R| from a feed point follows the current, so its sum is the drop.
    # Cut counts and widths are the usual ones, so the sum is an estimate of the analysis's figure.
    drop = {node: 0.0 for node in starts}
    previous = {}
    heap = [(0.0, node) for node in starts]
    while heap:
        distance, node = heapq.heappop(heap)
        if distance > drop[node]:
            continue
        for other, step, part in graph[node]:
            if distance + step < drop.get(other, math.inf):
                drop[other] = distance + step
                previous[other] = (node, step, part)
                heapq.heappush(heap, (distance + step, other))

    for point in args.points:
        x, y = (float(value) for value in point.split(","))
        row = [node for node in graph if node[0] == "M1" and abs(node[2] - y) < 0.01]
        if not row:
            raise SystemExit(f"{args.net}: no M1 rail at y {y}")
        node = min(row, key=lambda item: abs(item[1] - x))
        parts = collections.Counter()
        walk = node
        while walk in previous:
            walk, step, part = previous[walk]
            parts[part] += step
        shares = "  ".join(f"{part} {parts[part] * 1000:.2f}" for part in PARTS)
        print(f"{args.net} at ({node[1]:.3f}, {node[2]:.3f}): {drop[node] * 1000:.2f} mV  {shares}")


if __name__ == "__main__":
    main()
