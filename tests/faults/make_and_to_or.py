#!/usr/bin/env python3
# Deliberate bad input for the equivalence check: one AND2 of the drain keep path turned into an OR2

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+ |\S+)(\s*\()(.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", nargs="+", default=["u_drain_gather.read_keep", "u_drain.drained_keep"],
                        help="parts of flop names whose D pin the gate drives, tried in order")
    parser.add_argument("--instance", help="the AND2 to change, in place of the search")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        name = match.group(4).strip()
        pins = dict(PIN.findall(match.group(6)))
        cells[name] = (match, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Gate search
    # Clamps are instantiated in the source and scan cells carry no function in the proof, so both are
    # passed over, and the gate must feed a datapath flop's D pin directly, so the fault is observable.
    # Synthesis maps a register's next state differently from one netlist to the next, so a later register
    # is taken where no AND2 drives the first.
    chosen = args.instance
    searched = [] if chosen else args.register
    for register in searched:
        for name, (match, pins) in cells.items():
            if not match.group(2).startswith("AND2") or "u_iso_" in name:
                continue
            if any(net.startswith("scan_") for net in pins.values()):
                continue
            flops = [load for load, pin in loads[pins.get("Y", "")]
                     if pin == "D" and register in load and "DFF" in load]
            if flops:
                chosen = name
                print(f"{name} drives {flops[0]}")
                break
        if chosen is not None:
            break
    if chosen not in cells:
        sys.exit("make_and_to_or: no AND2 gate found")

    match = cells[chosen][0]
    cell = match.group(2)
    if not cell.startswith("AND2"):
        sys.exit(f"make_and_to_or: {chosen} is a {cell}, not an AND2")
    swapped = "OR2" + cell[len("AND2"):]
    text = text[:match.start(2)] + swapped + text[match.end(2):]
    print(f"{chosen}: {cell} -> {swapped}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
