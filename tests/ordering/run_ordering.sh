#!/usr/bin/env bash
# Testbench runs with the ordering check bound in: run_ordering.sh pass|fault RUN_FOLDER TEST...
# ORDERING_SIM holds the simulator's command line without the test plusarg (see check-ordering in the Makefile).
set -uo pipefail

mode=${1:?mode pass or fault}
run=${2:?run folder}
shift 2
tests=("$@")
name="ORDERING CHECK"
[[ $mode == fault ]] && name="ORDERING FAULT"

[[ $mode == pass || $mode == fault ]] || { echo "$name FAIL: unknown mode $mode"; exit 1; }
[[ -n ${ORDERING_SIM:-} ]] || { echo "$name FAIL: ORDERING_SIM is not set"; exit 1; }
(( ${#tests[@]} > 0 )) || { echo "$name FAIL: no test named"; exit 1; }
mkdir -p "$run"

# counts that the check prints at the end of each run
count() {
    sed -n "$2" "$1" | head -1
}

printf "%-11s %4s %-6s %-6s %7s %9s %9s %8s %7s %9s %6s\n" test exit bench check reads same_line new_bytes ordering at_port port_lost time
total_reads=0
total_line=0
total_bytes=0
total_ordering=0
total_at_port=0
bench_failed=0
broken=0
for test in "${tests[@]}"; do
    log="$run/$test.log"
    start=$(date +%s)
    timeout 900 $ORDERING_SIM "+test=$test" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    bench=none
    grep -q "^BENCH PASS" "$log" && bench=pass
    grep -q "^BENCH FAIL" "$log" && bench=fail
    check=none
    grep -q "^ORDERING PASS" "$log" && check=pass
    grep -q "^ORDERING FAIL" "$log" && check=fail
    reads=$(count "$log" 's/^ORDERING: \([0-9]*\) drain line reads checked.*/\1/p')
    line=$(count "$log" 's/^ORDERING: .* checked, \([0-9]*\) with a write to the same line.*/\1/p')
    bytes=$(count "$log" 's/^ORDERING: .* in flight, \([0-9]*\) of those with newly valid.*/\1/p')
    ordering=$(count "$log" 's/^ORDERING: \([0-9]*\) reads before the write.*/\1/p')
    at_port=$(count "$log" 's/^ORDERING: .* use (\([0-9]*\) of them also lost the port.*/\1/p')
    lost=$(count "$log" 's/^ORDERING: .*, \([0-9]*\) reads that lost the port.*/\1/p')
    printf "%-11s %4s %-6s %-6s %7s %9s %9s %8s %7s %9s %5ss\n" "$test" "$status" "$bench" "$check" \
        "${reads:--}" "${line:--}" "${bytes:--}" "${ordering:--}" "${at_port:--}" "${lost:--}" "$seconds"

    # A run whose check printed no counts did not run to its end.
    if [[ -z $reads || -z $line || -z $bytes || -z $ordering || -z $at_port || -z $lost || $bench == none || $check == none ]]; then
        broken=$(( broken + 1 ))
        tail -5 "$log"
        continue
    fi
    total_reads=$(( total_reads + reads ))
    total_line=$(( total_line + line ))
    total_bytes=$(( total_bytes + bytes ))
    total_ordering=$(( total_ordering + ordering ))
    total_at_port=$(( total_at_port + at_port ))
    [[ $bench == fail ]] && bench_failed=$(( bench_failed + 1 ))
    if [[ $mode == pass && ( $status -ne 0 || $bench != pass || $check != pass ) ]]; then
        grep -m5 -E "^ERROR|^BENCH ERROR" "$log"
        broken=$(( broken + 1 ))
    fi
done

echo "$name: ${#tests[@]} runs, $total_reads drain line reads checked, $total_line with a write to the same line in flight," \
     "$total_bytes of those with newly valid bytes in flight, $total_ordering reads before the write of bytes they use" \
     "($total_at_port of them at the edge of that write)"
echo "$name: the testbench's own checks failed in $bench_failed of ${#tests[@]} runs"

if [[ $mode == pass ]]; then
    if (( broken > 0 )); then
        echo "$name FAIL: $broken of ${#tests[@]} runs failed or did not finish, logs in $run"
        exit 1
    fi
    if (( total_reads == 0 )); then
        echo "$name FAIL: no drain read was checked"
        exit 1
    fi
    echo "$name PASS: logs in $run"
    exit 0
fi

# The fault passes only on the ordering assertion itself, not on the testbench's data check or the port check.
if (( broken > 0 )); then
    echo "$name FAIL: $broken of ${#tests[@]} runs did not finish, logs in $run"
    exit 1
fi
first=$(grep -h -m1 "whose bank write is still in flight" "$run"/*.log | head -1)
if (( total_ordering == 0 )) || [[ -z $first ]]; then
    echo "$name FAIL: the ordering assertion never fired on the late east banks, logs in $run"
    exit 1
fi
echo "$first"
echo "$name PASS: the ordering assertion fired in $(grep -l "whose bank write is still in flight" "$run"/*.log | wc -l) of ${#tests[@]} runs"
