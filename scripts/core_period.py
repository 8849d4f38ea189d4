#!/usr/bin/env python3
"""clk_core period of the functional modes, in ps, from a limits file."""
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: core_period.py LIMITS.toml")
with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)

periods = {
    clock["period_ns"]
    for clock in limits.get("timing", {}).get("clock", [])
    if "clk_core" in clock.get("name", []) and {"func", "rail_off"} & set(clock.get("modes", []))
}
if len(periods) != 1:
    sys.exit(f"core_period: {sys.argv[1]} gives {len(periods)} clk_core periods for func and rail_off, not one")
print(f"{periods.pop() * 1000:.1f}")
