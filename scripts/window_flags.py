#!/usr/bin/env python3
# Copies of the window flags in a netlist: driver, loads and logic depth to the registers of each family

import argparse
import collections
import re
import sys

FLAGS = [f"inside_{flag}_{group}" for group in ("lanes", "rows", "heads", "banks") for flag in ("same", "next")]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--scope", default="u_write_path.",
                    help="prefix of the flag names in the netlist, with '/' or '.' as written")
parser.add_argument("--need", type=int, default=0, help="fail unless this many copies have a driver of their own")
parser.add_argument("--reference", help="netlist that still names the copies, to find their drivers by instance name")
args = parser.parse_args()

# Cells and their pins, from statements that may span lines
statement_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read(path):
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    with open(path) as channel:
        text = channel.read()
    for statement in text.split(";"):
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign", "reg"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in pin_pattern.findall(match.group(3)):
            if not net:
                continue
            net = net.lstrip("\\")
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
        cells[name] = (match.group(1), pins)
    return cells, drivers, loads


def named_drivers(drivers):
    """Driving instance of each copy, by the copy's net name."""
    found = {}
    for flag in FLAGS:
        names = [n for n in drivers if n.replace("/", ".").endswith(args.scope.replace("/", ".") + flag)]
        if names:
            found[flag] = drivers[names[0]]
    return found


cells, drivers, loads = read(args.netlist)
if args.reference:
    # Layout may take out a copy's last inverters or buffers, so the copy is then found by the first of its
    # cells back to its own logic gate that the netlist still holds.
    reference_cells, reference_net_drivers, _ = read(args.reference)
    by_suffix = {name.split("/")[-1]: name for name in cells}
    copy_drivers = {}
    for flag, name in named_drivers(reference_net_drivers).items():
        while name.split("/")[-1] not in by_suffix and REPEATER.match(reference_cells[name][0]):
            name = reference_net_drivers.get(reference_cells[name][1].get("A"), "")
            if name not in reference_cells:
                break
        if name.split("/")[-1] in by_suffix:
            copy_drivers[flag] = by_suffix[name.split("/")[-1]]
else:
    copy_drivers = named_drivers(drivers)


def family(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base.split("/")[-1])


def reach(net):
    """Registers reached from a net, with the largest count of logic cells on the way, and the repeaters
    that carry the net itself."""
    depth = {net: 0}
    registers = {}
    repeaters = set()
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            for cell, pin in loads.get(current, []):
                kind, pins = cells[cell]
                if REGISTER.match(kind):
                    registers[cell] = max(registers.get(cell, 0), depth[current])
                    continue
                step = 0 if REPEATER.match(kind) else 1
                if step == 0 and depth[current] == 0:
                    repeaters.add(cell)
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS and depth.get(out_net, -1) < depth[current] + step:
                        depth[out_net] = depth[current] + step
                        following.append(out_net)
        frontier = following
    return registers, repeaters


found = 0
driver_cells = set()
print("copy\tdriver\tcell\tloads\trepeaters\tregisters\tfamilies (registers, most logic cells)")
for flag in FLAGS:
    if flag not in copy_drivers:
        print(f"{flag}\tnone\t-\t-\t-\t-\t-")
        continue
    driver = copy_drivers[flag]
    driver_cells.add(driver)
    net = [n for pin, n in cells[driver][1].items() if pin in OUTPUT_PINS][0]
    registers, repeaters = reach(net)
    families = collections.defaultdict(lambda: [0, 0])
    for register, cells_on_path in registers.items():
        entry = families[family(register)]
        entry[0] += 1
        entry[1] = max(entry[1], cells_on_path)
    summary = ", ".join(f"{name} {count} {most}" for name, (count, most) in sorted(families.items()))
    print(f"{flag}\t{driver}\t{cells[driver][0]}\t{len(loads[net])}\t{len(repeaters)}\t{len(registers)}\t{summary}")
    found += 1

print(f"copies with a driver: {found} of {len(FLAGS)}, driving cells: {len(driver_cells)}")
if found < args.need or len(driver_cells) < args.need:
    sys.exit(1)
