#!/usr/bin/env bash
# Testbench runs at other values of the sizing parameter
set -euo pipefail
cd "$(dirname "$0")/.."

sizes="${SIZES:-64 80}"
tests="${TESTS:-workload latency random power reset_core reset_pm reset_both config limits directed stream}"
out="${OUT:-build/bench-sizes}"
period="${PERIOD_NS:-0.714}"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl="rtl/rab_pkg.sv $(ls rtl/*.sv | grep -v rtl/rab_pkg.sv) $(ls rtl/macros/*.sv)"
failed=0
passed=0

for size in $sizes; do
    build="$out/$size"
    mkdir -p "$build"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -DRAB_CONTEXT_COUNT="$size" --top-module granadilla_rab_tb -Itb -Mdir "$build/obj" \
        $rtl tb/rab_tb_pkg.sv tb/granadilla_rab_tb.sv \
        "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "bench_sizes: build at $size contexts failed"; exit 1; }

    for test in $tests; do
        log="$build/$test.log"
        if timeout 120 "$build/obj/Vgranadilla_rab_tb" +test="$test" +period_ns="$period" > "$log" 2>&1 \
            && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "FAIL $size contexts +test=$test (log $log)"
            tail -5 "$log"
        fi
    done
done

echo "bench sizes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
