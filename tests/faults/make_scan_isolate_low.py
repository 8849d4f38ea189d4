#!/usr/bin/env python3
# Copy of a final netlist with the scan_mode term of the scan-out isolation tied low

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(message):
    sys.exit(f"SCAN ISOLATE FAULT FAIL: {message}")


def bare(name):
    return name.strip().lstrip("\\")


# Port directions and function of every cell and macro model, by its name without the threshold flavour
def read_models(paths):
    models = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing model file {path}")
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name in re.findall(r"^\s*module\s+(\w+)\s*;", text, re.M):
            models[FLAVOUR.sub("", name)] = ({}, None)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                           header):
                directions[declaration.group(2)] = declaration.group(1)
            primitives = re.findall(r"^\s*(and|buf|not|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", body, re.M)
            function = None
            if len(primitives) == 1:
                kind, terminals = primitives[0]
                function = (kind, tuple(terminal.strip() for terminal in terminals.split(",")))
            models[FLAVOUR.sub("", name)] = (directions, function)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--top", default="granadilla_rab")
    parser.add_argument("--clamp", default="u_iso_scan_out.u_and", help="instance names of the clamp cells")
    parser.add_argument("--port", default="scan_mode")
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    if not Path(arguments.netlist).is_file():
        fail(f"missing netlist {arguments.netlist}")
    text = Path(arguments.netlist).read_text()
    header = re.search(r"^\s*module\s+%s\b.*?\);(.*?)^\s*endmodule" % re.escape(arguments.top), text, re.M | re.S)
    if not header:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    body_start = header.start(1)
    body = header.group(1)
    if not re.search(r"^\s*input\s+(\[\d+:\d+\]\s*)?%s\s*;" % re.escape(arguments.port), body, re.M):
        fail(f"{arguments.port} is not an input of {arguments.top}")

    # Cells and the driver of every net
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in KEYWORDS:
            continue
        name = bare(name)
        model = models.get(FLAVOUR.sub("", master))
        if model is None:
            fail(f"no model for {master} ({name})")
        pins = dict(PIN.findall(connections))
        cells[name] = (master, pins, match)
        for pin, connection in pins.items():
            if model[0].get(pin) != "output":
                continue
            for net in connection.strip("{}").split(","):
                net = net.strip()
                if not net or re.match(r"\d*'[bh]", net):
                    continue
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net]} and {name}")
                driver[net] = name

    def function(name):
        return models[FLAVOUR.sub("", cells[name][0])][1]

    # Back through buffers and inverters to the first other driver, counting inversions
    def trace(net):
        path = []
        inversions = 0
        while net in driver:
            name = driver[net]
            kind = function(name)
            if kind is None or kind[0] not in ("buf", "not"):
                return net, name, inversions, path
            path.append(name)
            inversions += kind[0] == "not"
            net = cells[name][1].get(kind[1][1], "")
        return net, None, inversions, path

    # Isolate input of each clamp
    clamps = [name for name in cells if name.startswith(arguments.clamp + "[")]
    if not clamps:
        fail(f"no clamp cell {arguments.clamp}[*] in {arguments.netlist}")
    gates = set()
    for clamp in clamps:
        kind = function(clamp)
        if kind is None or kind[0] != "and" or len(kind[1]) != 3:
            fail(f"clamp {clamp} is a {cells[clamp][0]}, not a two-input AND")
        found = []
        for pin in kind[1][1:]:
            net, gate, inversions, _ = trace(cells[clamp][1].get(pin, ""))
            gate_kind = function(gate) if gate else None
            if gate_kind and gate_kind[0] == "and" and len(gate_kind[1]) == 3 and inversions % 2 == 0:
                ports = [trace(cells[gate][1].get(gate_pin, ""))[0] for gate_pin in gate_kind[1][1:]]
                if arguments.port in ports:
                    found.append((pin, gate))
        if len(found) != 1:
            fail(f"clamp {clamp}: {len(found)} inputs lead through buffers to a two-input AND with an input "
                 f"from {arguments.port}, not one")
        gates.add(found[0])
    if len(gates) != 1:
        fail(f"the clamps' isolate inputs come from {len(gates)} gates or pins: "
             f"{' '.join(f'{pin}<-{gate}' for pin, gate in sorted(gates))}")
    print(f"{len(clamps)} clamps {arguments.clamp}[*]: isolate input {next(iter(gates))[0]} "
          f"from {next(iter(gates))[1]}")

    # The gate's scan_mode input
    gate = gates.pop()[1]
    master, pins, match = cells[gate]
    scan_pins = []
    for pin in function(gate)[1][1:]:
        net, source, inversions, path = trace(pins.get(pin, ""))
        if net == arguments.port and source is None:
            if inversions % 2:
                fail(f"{gate} pin {pin} takes {arguments.port} inverted, through {' '.join(path)}")
            scan_pins.append((pin, path))
    if len(scan_pins) != 1:
        fail(f"{gate} has {len(scan_pins)} inputs from {arguments.port} through buffers, not one")
    pin, path = scan_pins[0]
    print(f"{gate} ({master}): pin {pin} on {pins[pin]} from {arguments.port} through "
          f"{len(path)} buffers and inverters ({' '.join(path) or 'none'})")

    # Tie that pin low in the copy
    start = body_start + match.start(3)
    end = body_start + match.end(3)
    connections, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}(1'b0)", text[start:end])
    if count != 1:
        fail(f"pin {pin} of {gate} is connected {count} times")
    Path(arguments.output).write_text(text[:start] + connections + text[end:])
    print(f"{gate} pin {pin} tied to 1'b0 in {arguments.output}")


if __name__ == "__main__":
    main()
