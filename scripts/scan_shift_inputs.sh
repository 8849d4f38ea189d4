#!/usr/bin/env bash
# Inputs of the scan shift simulation: scripts/scan_shift_inputs.sh NETLIST CHAINS RUN_FOLDER [CUT_CHAIN]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
run=$(realpath -m "$3")
cut=${4:-}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cell_models=("$models"/asap7sc7p5t_*.v)
for file in "$netlist" "$chains" "${cell_models[@]}" "$models/empty.v" "$root"/rtl/macros/*.sv; do
    [[ -f $file ]] || { echo "scan shift: missing $file"; exit 1; }
done
mkdir -p "$run"

# Cut chain
# The cut takes the scan input of the middle flop of one chain off its predecessor and ties it low.
if [[ -n $cut ]]; then
    flop=$(awk -v chain="$cut" '$1 == "chain" { on = ($2 == chain); length_ = $7; count = 0; next }
        on { count++; if (count == int(length_ / 2)) { gsub(/\\/, "", $1); print $1; exit } }' "$chains")
    [[ -n $flop ]] || { echo "scan shift: no chain $cut"; exit 1; }
    CUT_FLOP="\\$flop" awk '
        index($0, ENVIRON["CUT_FLOP"] " ") { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 }
        inside && /;$/ { inside = 0 }
        { print }
        END { if (!cut) exit 1 }' "$netlist" > "$run/netlist.v" \
        || { echo "scan shift: $flop not found in the netlist"; exit 1; }
    echo "scan shift: chain $cut cut at $flop"
    netlist=$run/netlist.v
fi

# Chain lengths and inversions for the testbench
awk '$1 == "chain" { printf "  chain_length[%d] = %d;\n  chain_inversion[%d] = %d;\n", $2, $7, $2, $8 }' "$chains" \
    > "$run/scan_chains.svh"
[[ $(grep -c chain_length "$run/scan_chains.svh") -eq 20 ]] || { echo "scan shift: $chains does not list 20 chains"; exit 1; }

# Cell models of every threshold flavour
python3 "$root/scripts/cell_flavours.py" --netlist "$netlist" --models "${cell_models[@]}" --out "$run/cell_flavours.v"

printf '%s\n' "${cell_models[@]}" > "$run/files.f"
printf '%s\n' "$models/empty.v" "$run/cell_flavours.v" "$root"/rtl/macros/*.sv "$netlist" \
    "$root/tests/scan_shift/scan_shift_tb.sv" >> "$run/files.f"
echo "scan shift: inputs in $run"
