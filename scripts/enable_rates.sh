#!/usr/bin/env bash
# Load enable rates of the wide registers at the workload, and a hash of the port values of every test
set -euo pipefail
cd "$(dirname "$0")/.."

size="${SIZE:-16}"
out="${OUT:-build/enable-rates}"
period="${PERIOD_NS:-0.714}"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl="rtl/rab_pkg.sv $(ls rtl/*.sv | grep -v rtl/rab_pkg.sv) $(ls rtl/macros/*.sv)"

mkdir -p "$out"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DRAB_CONTEXT_COUNT="$size" --top-module granadilla_rab_tb -Itb -Mdir "$out/obj" \
    $rtl tb/rab_tb_pkg.sv tb/granadilla_rab_tb.sv tests/activity/enable_rates.sv \
    "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "enable_rates: build failed"; exit 1; }

# Every test gives its port hash, the workload also the rates
for test in ${TESTS:-workload latency random power reset_core reset_pm reset_both config limits directed stream}; do
    log="$out/$test.log"
    timeout 300 "$out/obj/Vgranadilla_rab_tb" +test="$test" +period_ns="$period" > "$log" 2>&1 || true
    grep -qx "BENCH PASS" "$log" || { tail -5 "$log"; echo "enable_rates: +test=$test failed"; exit 1; }
    echo "$test $(grep '^PORTS' "$log")"
done
grep -E "^(FIGURE|RATE)" "$out/workload.log"
