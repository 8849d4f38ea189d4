#!/usr/bin/env bash
# Every testbench run of design.json at one or more clk_core periods
set -euo pipefail
cd "$(dirname "$0")/.."

[ "$#" -ge 1 ] || { echo "usage: scripts/bench_period.sh PERIOD_NS [PERIOD_NS ...]"; exit 1; }
bench="${TB:-tb}"
out="${OUT:-build/bench-period}"
seed="${SEED:-1}"
limit="${RUN_SECONDS:-120}"
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl="rtl/rab_pkg.sv $(ls rtl/*.sv | grep -v rtl/rab_pkg.sv) $(ls rtl/macros/*.sv)"
failed=0
passed=0

mkdir -p "$out"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module granadilla_rab_tb -I"$bench" -Mdir "$out/obj" \
    $rtl "$bench/rab_tb_pkg.sv" "$bench/granadilla_rab_tb.sv" \
    "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench_period: build failed"; exit 1; }

# Every plusargs set of design.json, with the period added last as in sign-off
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || { echo "bench_period: no plusargs in design.json"; exit 1; }

for period in "$@"; do
    mkdir -p "$out/$period"
    for plusargs in "${runs[@]}"; do
        log="$out/$period/$(echo "$plusargs" | tr -c 'A-Za-z0-9=,_.\n' '_' | cut -c1-60).log"
        start=$(date +%s.%N)
        status=0
        # shellcheck disable=SC2086
        timeout "$limit" "$out/obj/Vgranadilla_rab_tb" +verilator+seed+"$seed" $plusargs +period_ns="$period" \
            > "$log" 2>&1 || status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)

        # Verilator's own closing lines start with a dash
        if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
            && ! grep -q -e "BENCH FAIL" -e "^%Error" "$log"; then
            passed=$((passed + 1))
            printf 'PASS %s at %s ns, %.1f s\n' "$plusargs" "$period" "$seconds"
        else
            failed=$((failed + 1))
            [ "$status" -eq 124 ] && echo "bench_period: time-out after $limit s" >> "$log"
            printf 'FAIL %s at %s ns, %.1f s, exit %d, log %s\n' "$plusargs" "$period" "$seconds" "$status" "$log"
            grep -m3 "BENCH ERROR" "$log" || tail -3 "$log"
        fi
    done
done

echo "bench_period: $passed passed, $failed failed at $* ns"
[ "$failed" -eq 0 ]
