#!/usr/bin/env python3
"""Counts the placed cells of a final netlist by kind: flops, clock gates, clock tree, repair, holds and logic,
with the spare cells apart by domain."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
KEYWORDS = {"input", "output", "wire", "module", "assign"}
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "fakeram", "fakeregfile")

# Layout names its new cells by the step that made them
REPAIR_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clock_|macro_clock|clkload|cts)|_split\d*_buffer$")),
    ("setup repair buffers", re.compile(r"^(rebuffer|split|gate_clone|clone)")),
    ("hold repair buffers", re.compile(r"^hold")),
    ("electrical repair buffers", re.compile(r"^(load_slew|max_cap|max_length|wire)")),
    ("repair remapping", re.compile(r"^remap")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan cells of layout", re.compile(r"^(scan_|lockup)")),
]

# Spare cells, ties included, serve no function until a fix uses them
SPARE = re.compile(r"^spare_(sw|ao)_\d+_")
SPARE_KINDS = {"sw": "spares, switched", "ao": "spares, always-on"}


def is_flop(cell):
    return cell.startswith("DFF") or cell.startswith("SDF")


def census(path):
    instances = []
    text = "\n" + open(path).read()
    for module in re.split(r"\nmodule ", text)[1:]:
        for match in INSTANCE.finditer(module):
            cell, name, body = match.groups()
            if cell in KEYWORDS or cell.startswith(LEFT_OUT):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instances.append((cell, name.lstrip("\\"), pins))

    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)

    # A hold cell drives a flop's D and reads that flop's QN, directly or through one inverter.
    holds = set()
    for cell, name, pins in instances:
        if not is_flop(cell) or "D" not in pins or "QN" not in pins:
            continue
        source = driver.get(pins["D"])
        if source is None:
            continue
        inputs = {net for pin, net in source[2].items() if pin not in OUTPUT_PINS}
        through_inverter = any(
            driver.get(net, ("", "", {}))[0].startswith("INV")
            and driver[net][2].get("A") == pins["QN"]
            for net in inputs
        )
        if pins["QN"] in inputs or through_inverter:
            holds.add(source[1])

    counts = collections.Counter()
    for cell, name, pins in instances:
        leaf = name.split("/")[-1]
        spare = SPARE.match(name)
        if spare:
            counts[SPARE_KINDS[spare.group(1)]] += 1
        elif is_flop(cell):
            counts["flops"] += 1
        elif cell.startswith("ICG"):
            counts["clock gates"] += 1
        elif cell.startswith("DLL"):
            counts["lockup latches"] += 1
        else:
            kind = next((label for label, pattern in REPAIR_KINDS if pattern.search(leaf)), None)
            if kind:
                counts[kind] += 1
            elif name in holds:
                counts["enable holds"] += 1
            elif cell.startswith("INV") and driver.get(pins.get("A"), ("",))[0][:3] in ("DFF", "SDF"):
                counts["inverters on a flop output"] += 1
            else:
                counts["other logic"] += 1
    return counts


def row(label, values):
    print(f"{label:30s}" + "".join(f"{value:>10,}" for value in values))


results = [census(path) for path in arguments.netlists]
spare_kinds = [kind for kind in SPARE_KINDS.values() if any(result[kind] for result in results)]
kinds = sorted({kind for result in results for kind in result} - set(spare_kinds), key=lambda kind: -results[0][kind])
for kind in kinds:
    row(kind, [result[kind] for result in results])
if spare_kinds:
    row("total of the function", [sum(result[kind] for kind in kinds) for result in results])
    for kind in spare_kinds:
        row(kind, [result[kind] for result in results])
row("total", [sum(result.values()) for result in results])
