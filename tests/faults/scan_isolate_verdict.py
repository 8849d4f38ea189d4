#!/usr/bin/env python3
# Verdict of the scan shift run on a netlist whose scan-out isolation has its scan_mode term tied low

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^chain (\d+) \S+ \S+ \S+ (PD_\w+) (\d+) ([01])$")
RESULT = re.compile(r"^SCAN chain (\d+): (\d+) flops, inversion (\d+), (\d+) bits checked, (\d+) wrong$")
TOTAL = re.compile(r"\bSCAN FAIL: (\d+) of (\d+) chains$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain file of the stitched netlist")
    parser.add_argument("log", help="log of the scan shift run on the faulty copy")
    parser.add_argument("--pattern-bits", type=int, default=128)
    arguments = parser.parse_args()

    for path in (arguments.chains, arguments.log):
        if not Path(path).is_file():
            sys.exit(f"SCAN ISOLATE FAULT FAIL: missing {path}")
    domains = {}
    for line in Path(arguments.chains).read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            domains[int(match.group(1))] = match.group(2)
    if not domains or "PD_SW" not in domains.values():
        sys.exit(f"SCAN ISOLATE FAULT FAIL: no switched chain in {arguments.chains}")

    results = {}
    total = None
    for line in Path(arguments.log).read_text().splitlines():
        match = RESULT.match(line)
        if match:
            chain = int(match.group(1))
            if chain in results:
                sys.exit(f"SCAN ISOLATE FAULT FAIL: chain {chain} reported twice in {arguments.log}")
            results[chain] = (int(match.group(4)), int(match.group(5)))
        match = TOTAL.search(line)
        if match:
            total = int(match.group(1))

    # Every switched chain wrong, every always-on chain right
    errors = []
    if set(results) != set(domains):
        errors.append(f"the run reports chains {sorted(results)}, the chain file has {sorted(domains)}")
    for chain, domain in sorted(domains.items()):
        checked, wrong = results.get(chain, (0, 0))
        if checked < arguments.pattern_bits:
            errors.append(f"chain {chain}: {checked} bits checked")
        elif domain == "PD_SW" and wrong == 0:
            errors.append(f"chain {chain} ({domain}) shifts correctly with the scan_mode term tied low")
        elif domain != "PD_SW" and wrong != 0:
            errors.append(f"chain {chain} ({domain}) has {wrong} wrong bits")
    switched = [chain for chain, domain in domains.items() if domain == "PD_SW"]
    if total != len(switched):
        errors.append(f"the run's verdict names {total} failing chains, not {len(switched)}")
    for error in errors:
        print(f"SCAN ISOLATE FAULT FAIL: {error}")
    if errors:
        sys.exit(1)
    print(f"SCAN ISOLATE FAULT PASS: the {len(switched)} switched chains ({min(switched)} to {max(switched)}) fail "
          f"with the scan_mode term tied low, the {len(domains) - len(switched)} always-on chains pass")


if __name__ == "__main__":
    main()
