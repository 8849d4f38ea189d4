#!/usr/bin/env python3
"""Counts the INVx1 and AO32x1 of a gate netlist by what they connect to flops, the flops' enable holds and the clock gates."""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--families", action="store_true", help="also count flops and holds by register")
arguments = parser.parse_args()

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
KEYWORDS = {"input", "output", "wire", "module", "assign"}


def is_flop(cell):
    return cell.startswith("DFF") or cell.startswith("SDF")


def family(name):
    register = re.sub(r"\$_\w+_$", "", name.lstrip("\\"))
    register = re.sub(r"\[\d+\]", "[]", register)
    return re.sub(r"(\[\])+$", "", register)


counts = collections.Counter()
family_flops = collections.Counter()
family_holds = collections.Counter()
family_direct = collections.Counter()
text = "\n" + open(arguments.netlist).read()

# Each module on its own, since nets are local to a module
for module in re.split(r"\nmodule ", text)[1:]:
    instances = []
    for match in INSTANCE.finditer(module):
        cell, name, body = match.groups()
        if cell not in KEYWORDS:
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instances.append((cell, name, pins))

    drivers = {}
    loads = collections.defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pins)
            else:
                loads[net].append((cell, pin))

    def inverts_flop_output(net, flop_output):
        driver = drivers.get(net)
        return driver is not None and driver[0].startswith("INV") and driver[1]["A"] == flop_output

    for cell, name, pins in instances:
        if cell.startswith("INVx1_"):
            counts["INVx1"] += 1
            source = drivers.get(pins["A"])
            drives_data = any(is_flop(load) and pin == "D" for load, pin in loads.get(pins["Y"], []))
            if source is not None and is_flop(source[0]):
                counts["INVx1 reading a flop's QN"] += 1
            elif drives_data:
                counts["INVx1 driving a flop's D"] += 1
            else:
                counts["INVx1 other"] += 1
        elif cell.startswith("AO32x1_"):
            counts["AO32x1"] += 1
        elif cell.startswith("ICG"):
            counts["clock gates"] += 1
        elif is_flop(cell):
            counts["flops"] += 1
            family_flops[family(name)] += 1
            data = drivers.get(pins["D"])
            if data is None:
                continue
            inputs = [net for pin, net in data[1].items() if pin not in OUTPUT_PINS]
            if any(inverts_flop_output(net, pins["QN"]) for net in inputs):
                counts["flops whose D cell reads its own QN through an inverter"] += 1
                family_holds[family(name)] += 1
                if data[0].startswith("AO32x1_"):
                    counts["flops whose D cell is an AO32x1 reading its own QN through an inverter"] += 1
            elif pins["QN"] in inputs:
                counts["flops whose D cell reads its own QN directly"] += 1
                family_direct[family(name)] += 1

for key in sorted(counts):
    print(f"{counts[key]:8d}  {key}")

# Registers by holds, a hold being a D cell that reads the flop's own QN, through an inverter or not
if arguments.families:
    print()
    print(f"{'flops':>8}  {'holds':>8}  {'direct':>8}  register")
    for name in sorted(family_flops, key=lambda name: (-family_holds[name] - family_direct[name], name)):
        print(f"{family_flops[name]:8d}  {family_holds[name]:8d}  {family_direct[name]:8d}  {name}")
