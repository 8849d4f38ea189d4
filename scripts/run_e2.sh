#!/usr/bin/env bash
# Gate-level power cycle (E2) on a netlist: scripts/run_e2.sh NETLIST SWITCHED_CELLS [RUN_FOLDER]
# SWITCHED_CELLS is the list that scripts/switched_cells.tcl writes from the layout database of NETLIST.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [[ $# -lt 2 ]]; then
    echo "E2 FAIL: usage: $0 NETLIST SWITCHED_CELLS [RUN_FOLDER]"
    exit 1
fi
netlist=$(realpath -m "$1")
switched_cells=$(realpath -m "$2")
run=$(realpath -m "${3:-$root/build/own-checks/e2/$(basename "$netlist" .v)}")
cell_models=(${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
physical_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
macro_models=("$root"/rtl/macros/*.sv)

for file in "$netlist" "$switched_cells" "${cell_models[@]}" "$physical_models" "${macro_models[@]}"; do
    [[ -f $file ]] || { echo "E2 FAIL: missing $file"; exit 1; }
done
mkdir -p "$run"

# Force list, always-on flops and flavour aliases from the netlist and the database's switched cells
python3 "$root/tests/e2/netlist_lists.py" --netlist "$netlist" --scope tb.dut --switched-cells "$switched_cells" \
    --models "${cell_models[@]}" "$physical_models" --macro-models "${macro_models[@]}" --out "$run" \
    2>&1 | tee "$run/lists.log" || { echo "E2 FAIL: switched cells or netlist lists"; exit 1; }

# Build
# The kit's dff.v is left out, because it redefines the sequential cells of the SEQ model without their notifier.
echo "E2: building in $run"
iverilog -g2012 -o "$run/e2.vvp" -s tb -I "$run" \
    "${cell_models[@]}" "$physical_models" "$run/cell_aliases.v" "${macro_models[@]}" \
    "$netlist" "$root/tests/e2/granadilla_rab_e2_tb.sv" > "$run/build.log" 2>&1 \
    || { tail -20 "$run/build.log"; echo "E2 FAIL: build"; exit 1; }

# Run
echo "E2: running, log in $run/sim.log"
status=0
timeout 3600 vvp -n "$run/e2.vvp" > "$run/sim.log" 2>&1 || status=$?
grep -E "^E2" "$run/sim.log" | head -60
if [[ $status -ne 0 ]]; then
    echo "E2 FAIL: simulator exit status $status"
    exit 1
fi
if grep -q "^E2 FAIL" "$run/sim.log" || ! tail -5 "$run/sim.log" | grep -q "^E2 PASS$"; then
    echo "E2 FAIL: see $run/sim.log"
    exit 1
fi
echo "E2 PASS: $netlist"
