#!/usr/bin/env python3
"""Force list, always-on flop list and cell aliases for the gate-level power-cycle bench."""

import argparse
import re
import sys
from pathlib import Path

SWITCHED = "u_switched"
MACROS = {"fakeram_256x128": (256, "rd_out"), "fakeregfile_128x64": (128, "rdata_out")}
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
# A clock gate holds its enable in a latch, which the rail takes down with the flops
GATE_CELLS = re.compile(r"^ICG")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


def model_ports(files):
    ports = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            directions = {}
            for found in re.finditer(r"\b(input|output|inout)\b([^;)]*)", header + ";" + body):
                names = re.sub(r"\b(logic|wire|reg)\b|\[.*?\]", " ", found.group(2))
                for port in re.findall(r"\w+", names):
                    directions[port] = found.group(1)
            names = re.sub(r"\b(input|output|inout|logic|wire|reg)\b|\[.*?\]", " ", header)
            order = [port for port in re.findall(r"\w+", names) if port in directions]
            ports[name] = (order, directions)
        for name in re.findall(r"^\s*module\s+(\w+)\s*;", text, re.M):
            ports[name] = ([], {})
    return ports


def parse_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        instances = []
        for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
            master, instance, pins = statement.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin.group(1): pin.group(2)
                           for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins, re.S)}
            instances.append((master, instance.strip(), connections))
        inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", body, re.M))
        outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", body, re.M))
        assigns = re.findall(r"^\s*assign\s+(.*?)\s*=", body, re.M)
        modules[name] = (instances, inputs, outputs, assigns)
    return modules


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    parts = [part.strip() for part in expression.split(",")]
    return [part for part in parts if part and not re.match(r"^\d*'[bhd]", part)]


def identifier(name):
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+(:\d+)?\])?", name):
        return name
    return "\\" + name + " "


def fail(message):
    sys.exit(f"netlist_lists: {message}")


def read_switched_cells(path):
    counts = {}
    names = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "count" and fields[2].isdigit():
            counts[fields[1]] = int(fields[2])
        elif len(fields) == 1:
            names.append(fields[0].replace("\\", ""))
        elif fields:
            fail(f"unparsed line in {path}: {line}")
    return counts, names


# The database counts the switched cells twice, by PD_SW membership and by supply pin, and the list must
# match both. A list cut short, or written from another database, fails here.
def check_switched_list(counts, names, path):
    if "group" not in counts or "supply" not in counts:
        fail(f"{path} lacks the database's counts")
    if not names:
        fail(f"{path} lists no switched cells")
    if len(set(names)) != len(names):
        fail(f"{path} lists {len(names) - len(set(names))} cells twice")
    if counts["group"] != counts["supply"]:
        fail(f"the database counts {counts['group']} cells in PD_SW and {counts['supply']} on VDD_SW")
    if len(names) != counts["group"]:
        fail(f"{path} lists {len(names)} switched cells, the database counts {counts['group']} in PD_SW "
             f"and {counts['supply']} on VDD_SW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="granadilla_rab")
    parser.add_argument("--scope", default="tb.dut")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--switched-cells", required=True, help="list written by scripts/switched_cells.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = model_ports(arguments.models + arguments.macro_models)
    modules = parse_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"netlist_lists: no module {arguments.top} in {arguments.netlist}")

    # Aliases for the L and SL flavours, which the kit models only as R
    used = {master for instances, *_ in modules.values() for master, _, _ in instances}
    aliases = {}
    alias_text = []
    for master in sorted(used):
        if master in ports or master in modules:
            continue
        flavour = FLAVOUR.match(master)
        if PHYSICAL_CELLS.match(master):
            alias_text.append(f"module {master};\nendmodule\n")
            continue
        if not flavour or f"{flavour.group(1)}_ASAP7_75t_R" not in ports:
            sys.exit(f"netlist_lists: no model for {master}")
        base = f"{flavour.group(1)}_ASAP7_75t_R"
        order, directions = ports[base]
        aliases[master] = base
        declarations = "".join(f"  {directions[port]} {port};\n" for port in order)
        connections = ", ".join(f".{port}({port})" for port in order)
        alias_text.append(f"module {master} ({', '.join(order)});\n{declarations}"
                          f"  {base} kit_cell ({connections});\nendmodule\n")
    (out / "cell_aliases.v").write_text("".join(alias_text))

    def outputs_of(master):
        order, directions = ports.get(master, ports.get(aliases.get(master), ([], {})))
        return [port for port in order if directions.get(port) == "output"]

    # Switched cells: the list drawn from the layout database, held to both of its counts
    counts, listed = read_switched_cells(arguments.switched_cells)
    check_switched_list(counts, listed, arguments.switched_cells)
    listed = set(listed)
    switched = []
    always_on = []
    unlisted = []
    for master, instance, connections in modules[arguments.top][0]:
        name = instance.lstrip("\\")
        if name in listed:
            switched.append((arguments.scope, master, instance, connections))
        else:
            always_on.append((arguments.scope, master, instance, connections))
            if name.startswith(SWITCHED + "/"):
                unlisted.append(name)
    found = {instance.lstrip("\\") for _, _, instance, _ in switched}
    missing = sorted(listed - found)
    if missing:
        fail(f"{len(missing)} listed switched cells are not in the netlist, such as {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} cells named under {SWITCHED} are not on the switched list, such as {unlisted[0]}")
    if len(switched) != counts["group"]:
        fail(f"{len(switched)} switched cells found in the netlist, the database counts {counts['group']}")
    outside = sum(1 for _, _, instance, _ in switched if not instance.lstrip("\\").startswith(SWITCHED + "/"))

    # Nets driven in the switched domain, its state cells and its macros
    forced = []
    seen = set()
    probe = []
    state = []
    memories = []
    driven = []
    driven_outside = set()
    for scope, master, instance, connections in switched:
        if PHYSICAL_CELLS.match(master):
            continue
        outputs = [(scope, net) for pin in outputs_of(master) for net in split_nets(connections.get(pin, ""))]
        driven += outputs
        if not instance.lstrip("\\").startswith(SWITCHED + "/"):
            driven_outside.update(outputs)
        path = f"{scope}.{identifier(instance)}"
        if master in MACROS:
            memories.append((path, *MACROS[master]))
        elif STATE_CELLS.match(master) or GATE_CELLS.match(master):
            state.append(f"{path}.kit_cell" if master in aliases else path)
    # The probe takes every net with a load on an always-on cell, every net driven by a switched cell named
    # outside u_switched, and every 500th of the others
    always_on_loads = {(scope, net) for scope, master, _, connections in always_on
                       for pin, expression in connections.items() if pin not in outputs_of(master)
                       for net in split_nets(expression)}
    for scope, net in driven:
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        forced.append(f"{scope}.{identifier(net)}")
        if (scope, net) in always_on_loads or (scope, net) in driven_outside or len(forced) % 500 == 0:
            probe.append(forced[-1])

    lines = [f"// Generated from {arguments.netlist}", "task power_loss;", "  begin"]
    lines += [f"    force {net} = 1'bx;" for net in forced]
    lines += [f"    {path}.notifier = ({path}.notifier !== 1'b1);" for path in state]
    for path, depth, output in memories:
        lines.append(f"    for (word = 0; word < {depth}; word = word + 1) {path}.memory[word] = 'x;")
        lines.append(f"    {path}.{output} = 'x;")
    lines += ["  end", "endtask", "", "task power_restore;", "  begin"]
    lines += [f"    release {net};" for net in forced]
    lines += ["  end", "endtask", ""]
    lines += [f"localparam int SWITCHED_NET_COUNT = {len(forced)};",
              f"localparam int SWITCHED_PROBE_COUNT = {len(probe)};",
              "wire [SWITCHED_PROBE_COUNT-1:0] switched_probe;"]
    lines += [f"assign switched_probe[{index}] = {net};" for index, net in enumerate(probe)]
    (out / "switched_power.vh").write_text("\n".join(lines))

    # Always-on flop outputs
    flops = [f"{scope}.{identifier(instance)}.{pin}" for scope, master, instance, _ in always_on
             if STATE_CELLS.match(master) for pin in outputs_of(master)]
    lines = [f"localparam int AO_FLOP_COUNT = {len(flops)};", "wire [AO_FLOP_COUNT-1:0] ao_flop_state;"]
    lines += [f"assign ao_flop_state[{index}] = {path};" for index, path in enumerate(flops)]
    (out / "ao_flops.vh").write_text("\n".join(lines) + "\n")
    (out / "ao_flops.txt").write_text("\n".join(flops) + "\n")

    print(f"netlist_lists: {len(switched)} switched cells ({counts['group']} in PD_SW and {counts['supply']} on VDD_SW "
          f"in the database, {outside} of them named outside {SWITCHED})")
    print(f"netlist_lists: {len(forced)} switched nets ({len(probe)} probed), {len(state)} switched state cells, "
          f"{len(memories)} macros, {len(flops)} always-on flop outputs, {len(aliases)} cell aliases")


if __name__ == "__main__":
    main()
