#!/usr/bin/env python3
"""Splits the sign-off power of the workload into groups of cells, from the power check's folder."""
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="the sign-off run's folder (holds report.json and power/)")
arguments = parser.parse_args()

report = json.load(open(f"{arguments.signoff_dir}/report.json"))
power = report["checks"]["power"]
if power.get("status") != "pass" or "power_mw" not in power.get("figures", {}):
    sys.exit("power check has no passing total in report.json")
total_mw = power["figures"]["power_mw"]["value"]

# Cell groups, first match wins
# Repair cells are named by the step that made them. Clock cells come from the sign-off's own clock list.
clock_cells = set()
for line in open(f"{arguments.signoff_dir}/power/clocks.log"):
    fields = line.split()
    if len(fields) == 3 and fields[:2] == ["GROUP", "clock"]:
        clock_cells.add(fields[2])
if not clock_cells:
    sys.exit("no clock cells listed in power/clocks.log")

def group_of(instance, cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        return "macros (Liberty)"
    if instance in clock_cells or cell.startswith("ICG"):
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    leaf = instance.split("/")[-1]
    if re.match(r"(rebuffer|load_slew|max_cap|hold|split)\d", leaf):
        return "repair buffers"
    if re.match(r"(input|output)\d", leaf):
        return "port buffers"
    return "combinational"

groups = {}
with open(f"{arguments.signoff_dir}/power/instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        entry = groups.setdefault(group_of(row["instance"], row["cell"]), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["total_w"]) * 1e3
        entry[2] += float(row["leakage_w"]) * 1e3

# The remainder is what the limits state per macro beyond Liberty (power.macro_mw), which no instance carries.
listed_mw = sum(entry[1] for entry in groups.values())
print(f"{'group':20s} {'cells':>8s} {'power mW':>9s} {'leakage mW':>11s}")
for name in ["macros (Liberty)", "registers", "clock tree", "combinational", "repair buffers", "port buffers", "fill and taps"]:
    if name in groups:
        count, total, leakage = groups[name]
        print(f"{name:20s} {count:8d} {total:9.2f} {leakage:11.2f}")
print(f"{'stated macro power':20s} {'':8s} {total_mw - listed_mw:9.2f}")
print(f"{'total':20s} {'':8s} {total_mw:9.2f}")
