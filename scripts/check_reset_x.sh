#!/usr/bin/env bash
# Four-state run of the RTL from an unknown start: scripts/check_reset_x.sh [RTL_FOLDER] [RUN_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
run=$(realpath -m "${2:-$root/build/own-checks/reset_x/$(basename "$rtl")}")
simulator=$(sed -n 's/^SIM := //p' "$root/tools/tools.mk")
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit_models=("$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
kit_options=(-v "${kit_models[0]}" -v "${kit_models[1]}")
sources=("$rtl/rab_pkg.sv")
for file in "$rtl"/*.sv; do
    [[ $file == "$rtl/rab_pkg.sv" ]] || sources+=("$file")
done
sources+=("$rtl"/macros/*.sv "$root/tests/reset_x/reset_x_tb.sv")

[[ -n $simulator ]] || { echo "RESET_X FAIL: no simulator in tools/tools.mk"; exit 1; }
for file in "${kit_models[@]}" "${sources[@]}"; do
    [[ -f $file ]] || { echo "RESET_X FAIL: missing $file"; exit 1; }
done
mkdir -p "$run"

# Registers start unknown, as in four-state simulation by default
status=0
(cd "$run" && timeout 900 $simulator -nospecify --threads 4 "${kit_options[@]}" "${sources[@]}" \
    --top reset_x_tb --seed 1) > "$run/sim.log" 2>&1 || status=$?
grep -E "^RESET_X" "$run/sim.log" | head -20
if [[ $status -ne 0 ]]; then
    tail -20 "$run/sim.log"
    echo "RESET_X FAIL: simulator exit status $status, log in $run/sim.log"
    exit 1
fi
if grep -q "^RESET_X FAIL" "$run/sim.log" || ! grep -q "^RESET_X PASS$" "$run/sim.log"; then
    echo "RESET_X FAIL: log in $run/sim.log"
    exit 1
fi
echo "RESET_X PASS: $rtl"
