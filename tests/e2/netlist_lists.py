#!/usr/bin/env python3
"""Force list, always-on flop list and cell aliases for the gate-level power-cycle bench."""

import argparse
import re
import sys
from pathlib import Path

SWITCHED = "u_switched"
MACROS = {"fakeram_256x128": (256, "rd_out"), "fakeregfile_128x64": (128, "rdata_out")}
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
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


def base_name(net):
    return net.split("[")[0] if not net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="granadilla_rab")
    parser.add_argument("--scope", default="tb.dut")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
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

    # Switched cells: the hierarchy u_switched, or names under it in a flat netlist
    switched = []
    always_on = []
    switched_inputs = set()
    switched_outputs = set()
    switched_assigns = []
    boundary = []
    for master, instance, connections in modules[arguments.top][0]:
        name = instance.lstrip("\\")
        if name == SWITCHED and master in modules:
            scope = f"{arguments.scope}.{SWITCHED}"
            instances, switched_inputs, switched_outputs, assigns = modules[master]
            switched += [(scope, *cell) for cell in instances]
            switched_assigns = [(scope, target) for target in assigns]
            boundary = [f"{arguments.scope}.{identifier(net)}" for pin, expression in connections.items()
                        if pin in switched_outputs for net in split_nets(expression)]
        elif name.startswith((SWITCHED + "/", SWITCHED + ".")):
            switched.append((arguments.scope, master, instance, connections))
        else:
            always_on.append((arguments.scope, master, instance, connections))
    if not switched:
        sys.exit("netlist_lists: no switched cells found")

    # Nets driven in the switched domain, its state cells and its macros
    forced = []
    seen = set()
    probe = list(boundary)
    state = []
    memories = []
    driven = [(scope, net) for scope, target in switched_assigns for net in split_nets(target)]
    for scope, master, instance, connections in switched:
        if PHYSICAL_CELLS.match(master):
            continue
        driven += [(scope, net) for pin in outputs_of(master) for net in split_nets(connections.get(pin, ""))]
        path = f"{scope}.{identifier(instance)}"
        if master in MACROS:
            memories.append((path, *MACROS[master]))
        elif STATE_CELLS.match(master):
            state.append(f"{path}.kit_cell" if master in aliases else path)
    # The probe takes every net that leaves the domain (output ports and the top's nets on them, or nets with
    # loads on always-on cells in a flat netlist) and every 500th of the others
    always_on_loads = {(scope, net) for scope, master, _, connections in always_on
                       for pin, expression in connections.items() if pin not in outputs_of(master)
                       for net in split_nets(expression)}
    for scope, net in driven:
        if base_name(net) in switched_inputs or (scope, net) in seen:
            continue
        seen.add((scope, net))
        forced.append(f"{scope}.{identifier(net)}")
        if base_name(net) in switched_outputs or (scope, net) in always_on_loads or len(forced) % 500 == 0:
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

    print(f"netlist_lists: {len(forced)} switched nets ({len(probe)} probed), {len(state)} switched state cells, "
          f"{len(memories)} macros, {len(flops)} always-on flop outputs, {len(aliases)} cell aliases")


if __name__ == "__main__":
    main()
