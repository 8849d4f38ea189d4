#!/usr/bin/env python3
"""Spare cells of a final DEF by domain, island and cell, held to their ties, status, domain and open outputs."""
import argparse
import collections
import glob
import os
import re
import sys

SPARE = re.compile(r"^spare_(sw|ao)_(\d+)_(\w+?)_(\d+)$")
TIE_PINS = {"TIEHIx1": "H", "TIELOx1": "L"}
DOMAINS = {"sw": "PD_SW", "ao": "PD_AO"}
SUPPLIES = {"sw": "VDD_SW", "ao": "VDD"}
ROW_ORIENTS = {"N": {"N", "FN"}, "FS": {"FS", "S"}}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--report", help="report file, written only when every check passes")
parser.add_argument("--lef", nargs="*", help="cell LEF files (default: the kit's)")
parser.add_argument("--changes", help="change list of a metal-only change: its spares are held to the list")
arguments = parser.parse_args()


def fail(message):
    print(f"SPARE CELLS FAIL: {message}")
    sys.exit(1)


# Pin directions of the kit's cells
lef_files = arguments.lef or sorted(glob.glob(os.path.join(
    os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")))
if not lef_files:
    fail("no cell LEF (set FLOW_HOME or give --lef)")
pins_of = {}
for path in lef_files:
    macro = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
            pins_of[macro] = {}
        elif fields[0] == "PIN" and macro:
            pin = fields[1]
            pins_of[macro][pin] = {"direction": None, "use": "SIGNAL"}
        elif fields[0] == "DIRECTION" and pin:
            pins_of[macro][pin]["direction"] = fields[1]
        elif fields[0] == "USE" and pin:
            pins_of[macro][pin]["use"] = fields[1]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None


# DEF statements of the sections that matter, each read up to its ';'. Net connections are read only
# ahead of the first '+', which leaves the wiring unread.
def read_def(path):
    sections = collections.defaultdict(list)
    rows = []
    section = None
    statement = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if section is None:
                fields = stripped.split()
                if not fields:
                    continue
                if fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = fields[0]
                elif fields[0] == "ROW":
                    rows.append(fields)
                elif fields[0] == "UNITS":
                    sections["UNITS"] = [fields]
                continue
            if stripped.startswith("END " + section):
                section = None
                statement = None
                continue
            if stripped.startswith("- "):
                statement = {"head": [], "plus": [], "in_plus": False}
                sections[section].append(statement)
            if statement is None:
                continue
            for token in stripped.split():
                if token == "+":
                    statement["in_plus"] = True
                (statement["plus"] if statement["in_plus"] else statement["head"]).append(token)
                if section in ("NETS", "SPECIALNETS") and statement["in_plus"] and token in ("ROUTED", "FIXED", "COVER"):
                    break
    return sections, rows


# Change list: pin to its net after the change
changed = {}
if arguments.changes:
    if not os.path.exists(arguments.changes):
        fail(f"no change list {arguments.changes}")
    for number, line in enumerate(open(arguments.changes), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 6:
            fail(f"{arguments.changes}:{number}: line not read: {line.strip()}")
        changed[(fields[0], fields[1])] = fields[3]
    if not changed:
        fail(f"no change read from {arguments.changes}")

if not os.path.exists(arguments.def_file):
    fail(f"no DEF {arguments.def_file}")
sections, rows = read_def(arguments.def_file)
if not sections["COMPONENTS"] or not sections["NETS"]:
    fail(f"{arguments.def_file} has no components or nets")

# Components
components = {}
for statement in sections["COMPONENTS"]:
    head, plus = statement["head"], statement["plus"]
    name, master = head[1].replace("\\", ""), head[2]
    status, location, orient = None, None, None
    for index, token in enumerate(plus):
        if token in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = token
            if token != "UNPLACED":
                location = (int(plus[index + 2]), int(plus[index + 3]))
                orient = plus[index + 5]
    components[name] = {"master": master, "status": status, "location": location, "orient": orient}


def connections(tokens):
    pairs = []
    for index, token in enumerate(tokens):
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            pairs.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
    return pairs


# Nets: pin to net, and each net's pins and use
net_of = {}
net_pins = {}
net_use = {}
for statement in sections["NETS"]:
    name = statement["head"][1]
    net_pins[name] = connections(statement["head"])
    plus = statement["plus"]
    net_use[name] = plus[plus.index("USE") + 1] if "USE" in plus else "SIGNAL"
    for instance, pin in net_pins[name]:
        net_of[(instance, pin)] = name
supply_of = {}
every_instance = {}
for statement in sections["SPECIALNETS"]:
    for instance, pin in connections(statement["head"]):
        if instance == "*":
            every_instance[pin] = statement["head"][1]
        else:
            supply_of[(instance, pin)] = statement["head"][1]


def supply(instance, pin):
    return supply_of.get((instance, pin), every_instance.get(pin))


# Switched region and group
switched_boxes = []
for statement in sections["REGIONS"]:
    head = statement["head"]
    if head[1] != "PD_SW":
        continue
    points = [int(token) for token in head[2:] if token.lstrip("-").isdigit()]
    switched_boxes = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
switched_group = set()
for statement in sections["GROUPS"]:
    head = statement["head"]
    if head[1] == "PD_SW":
        switched_group = set(head[2:])
if not switched_boxes or not switched_group:
    fail("no PD_SW region or group in the DEF")

# Rows: name, site, x, y, orient, count, step
row_list = [(int(fields[3]), int(fields[4]), fields[5], int(fields[7]), int(fields[11])) for fields in rows]
if not row_list:
    fail("no rows in the DEF")


def cell_box(component):
    x, y = component["location"]
    return x, y, x + cell_width[component["master"]], y + cell_height[component["master"]]


# Cell sizes from the LEF
cell_width = {}
cell_height = {}
for path in lef_files:
    macro = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif fields[0] == "SIZE" and macro:
            scale = 1000
            cell_width[macro] = round(float(fields[1]) * scale)
            cell_height[macro] = round(float(fields[3]) * scale)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            macro = None
units = int(sections["UNITS"][0][3]) if sections["UNITS"] else 1000
if units != 1000:
    fail(f"DEF units of {units} per micron, the LEF sizes are read at 1000")


def inside_switched(box):
    x0, y0, x1, y1 = box
    return any(x0 >= bx0 and y0 >= by0 and x1 <= bx1 and y1 <= by1 for bx0, by0, bx1, by1 in switched_boxes)


def touches_switched(box):
    x0, y0, x1, y1 = box
    return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in switched_boxes)


def row_fault(component, domain):
    x, y = component["location"]
    width = cell_width[component["master"]]
    for row_x, row_y, orient, count, step in row_list:
        if row_y != y or x < row_x or x + width > row_x + count * step:
            continue
        if (x - row_x) % step:
            return f"off the site grid of its row at x {x / units:.3f}"
        if component["orient"] not in ROW_ORIENTS.get(orient, {orient}):
            return f"orient {component['orient']} on a row of {orient}"
        row_box = (row_x, row_y, row_x + count * step, row_y + cell_height[component["master"]])
        if domain == "sw" and not inside_switched(row_box):
            return "on a row outside PD_SW"
        if domain == "ao" and touches_switched(row_box):
            return "on a row of PD_SW"
        return None
    return f"on no row at ({x / units:.3f}, {y / units:.3f})"


# Spares by island
spares = {}
islands = collections.defaultdict(list)
for name, component in components.items():
    match = SPARE.match(name)
    if name.startswith("spare_") and not match:
        fail(f"{name} is named as a spare but not as spare_<domain>_<island>_<cell>_<index>")
    if match:
        domain, island, cell, _ = match.groups()
        spares[name] = (domain, int(island), cell)
        islands[(domain, int(island))].append(name)
if not spares:
    fail(f"no spare cells in {arguments.def_file}")

faults = []
for name, (domain, island, cell) in sorted(spares.items()):
    component = components[name]
    master = component["master"]
    if master not in pins_of or master not in cell_width:
        faults.append(f"{name}: master {master} not in the LEF")
        continue
    if not master.startswith(cell + "_"):
        faults.append(f"{name}: master {master} is not the {cell} its name gives")
    if component["status"] != "FIXED":
        faults.append(f"{name}: {component['status']}, not FIXED")
        if component["location"] is None:
            continue
    box = cell_box(component)

    # Domain: fence group, region and supply
    in_group = name in switched_group
    if domain == "sw" and not (in_group and inside_switched(box)):
        faults.append(f"{name}: outside its domain ({'in' if in_group else 'not in'} the PD_SW group, "
                      f"{'inside' if inside_switched(box) else 'outside'} the PD_SW region)")
    if domain == "ao" and (in_group or touches_switched(box)):
        faults.append(f"{name}: outside its domain ({'in' if in_group else 'not in'} the PD_SW group, "
                      f"{'on' if touches_switched(box) else 'off'} the PD_SW region)")
    if supply(name, "VDD") != SUPPLIES[domain] or supply(name, "VSS") != "VSS":
        faults.append(f"{name}: supply pins on {supply(name, 'VDD')} and {supply(name, 'VSS')}")
    fault = row_fault(component, domain)
    if fault:
        faults.append(f"{name}: {fault}")

    # Pins: every input on a tie of its own island, the flop's clock on a clock net, outputs open, but for
    # the pins that the change list connects
    ties = {tie for tie in islands[(domain, island)] if spares[tie][2] in TIE_PINS}
    for pin, info in pins_of[master].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = net_of.get((name, pin))
        if (name, pin) in changed:
            if net != changed[(name, pin)]:
                faults.append(f"{name}: {pin} on {net or 'nothing'}, the change list gives {changed[(name, pin)]}")
            continue
        if cell in TIE_PINS:
            if pin != TIE_PINS[cell]:
                continue
            if net is None:
                faults.append(f"{name}: tie output {pin} open")
                continue
            for instance, load_pin in net_pins[net]:
                if instance not in islands[(domain, island)] and changed.get((instance, load_pin)) != net:
                    faults.append(f"{name}: tie net {net} reaches {instance}/{load_pin} outside its island")
            continue
        if info["direction"] == "OUTPUT":
            if net is not None:
                faults.append(f"{name}: output {pin} connected to {net}")
            continue
        if info["use"] == "CLOCK" or pin == "CLK":
            if net is None or net_use.get(net) != "CLOCK":
                faults.append(f"{name}: clock pin on {net}, not on a clock net")
            continue
        drivers = [instance for instance, driver_pin in net_pins.get(net, [])
                   if instance in ties and driver_pin == TIE_PINS[spares[instance][2]]] if net else []
        if not drivers:
            faults.append(f"{name}: input {pin} has no tie of its island ({net or 'open'})")

# Pins of other cells that the change list moves
for (instance, pin), net in sorted(changed.items()):
    if instance not in components:
        faults.append(f"{instance}: in the change list, not in the DEF")
    elif instance not in spares and net_of.get((instance, pin)) != net:
        faults.append(f"{instance}: {pin} on {net_of.get((instance, pin)) or 'nothing'}, the change list gives {net}")
used = {instance for instance, _ in changed if instance in spares}

# Ties inside their islands, on the island's row
for (domain, island), names in sorted(islands.items()):
    gates = [name for name in names if spares[name][2] not in TIE_PINS and components[name]["location"]]
    ties = [name for name in names if spares[name][2] in TIE_PINS and components[name]["location"]]
    if not gates or len(ties) < 2:
        faults.append(f"island {domain} {island}: {len(gates)} spare gates and {len(ties)} ties")
        continue
    x0 = min(components[name]["location"][0] for name in gates)
    x1 = max(cell_box(components[name])[2] for name in gates)
    rows_used = {components[name]["location"][1] for name in names if components[name]["location"]}
    if len(rows_used) != 1:
        faults.append(f"island {domain} {island}: on {len(rows_used)} rows")
    for name in ties:
        tie_x0, _, tie_x1, _ = cell_box(components[name])
        if tie_x0 < x0 or tie_x1 > x1:
            faults.append(f"{name}: outside its island")

# Report
counts = collections.Counter((domain, cell) for domain, _, cell in spares.values())
kinds = sorted({cell for _, cell in counts})
lines = ["Spare cells", "", "domain kind" + "".join(f" {kind:>12s}" for kind in kinds) + "        total"]
for domain in ("sw", "ao"):
    lines.append(f"{DOMAINS[domain]:11s}" + "".join(f" {counts[(domain, kind)]:12d}" for kind in kinds)
                 + f" {sum(counts[(domain, kind)] for kind in kinds):12d}")
lines.append(f"{'total':11s}" + "".join(f" {counts[('sw', kind)] + counts[('ao', kind)]:12d}" for kind in kinds)
             + f" {len(spares):12d}")
if arguments.changes:
    used_counts = collections.Counter((spares[name][0], spares[name][2]) for name in used)
    lines += ["", "used by the change list"]
    for domain in ("sw", "ao"):
        lines.append(f"{DOMAINS[domain]:11s}" + "".join(f" {used_counts[(domain, kind)]:12d}" for kind in kinds)
                     + f" {sum(used_counts[(domain, kind)] for kind in kinds):12d}")
    lines += ["", "free"]
    for domain in ("sw", "ao"):
        lines.append(f"{DOMAINS[domain]:11s}" + "".join(f" {counts[(domain, kind)] - used_counts[(domain, kind)]:12d}"
                                                        for kind in kinds)
                     + f" {sum(counts[(domain, kind)] - used_counts[(domain, kind)] for kind in kinds):12d}")
lines += ["", f"islands: {sum(1 for key in islands if key[0] == 'sw')} in PD_SW, "
          f"{sum(1 for key in islands if key[0] == 'ao')} in PD_AO", "",
          "domain island        x        y  cells (island's lower left, um)"]
for (domain, island), names in sorted(islands.items()):
    placed = [components[name]["location"] for name in names if components[name]["location"]]
    if placed:
        lines.append(f"{DOMAINS[domain]:6s} {island:6d} {min(x for x, _ in placed) / units:8.3f} "
                     f"{min(y for _, y in placed) / units:8.3f} {len(names):6d}")
lines += ["", "instance                                   master                       status          x        y orient"
          + ("  use" if arguments.changes else "")]
for name, (domain, island, cell) in sorted(spares.items(), key=lambda item: (item[1][0], item[1][1], item[0])):
    component = components[name]
    x, y = component["location"] or (0, 0)
    use = ("  used" if name in used else "  free") if arguments.changes else ""
    lines.append(f"{name:42s} {component['master']:28s} {component['status'] or '-':8s} {x / units:9.3f} "
                 f"{y / units:8.3f} {component['orient'] or '-'}{use}")

print("\n".join(lines[:next(index for index, line in enumerate(lines) if line.startswith("islands:"))]))
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    fail(f"{len(faults)} faults in {len(spares)} spare cells of {len(islands)} islands")
if arguments.report:
    with open(arguments.report + ".new", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(arguments.report + ".new", arguments.report)
if arguments.changes:
    print(f"SPARE CELLS PASS: {len(spares)} spare cells in {len(islands)} islands, fixed and in their domains; "
          f"{len(used)} used as the change list gives, {len(spares) - len(used)} tied with outputs open")
else:
    print(f"SPARE CELLS PASS: {len(spares)} spare cells in {len(islands)} islands, tied, fixed, in their domains, "
          f"outputs open")
