#!/bin/sh
# Build and run one protocol model: run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report.
set -eu

model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : " "$source" || { echo "$name: no constant $constant in $model"; exit 1; }
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
done

bound=${BOUND:-0}
rumur --threads "$threads" --deadlock-detection stuck --pack-state off --bound "$bound" --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# The verifier's own exit status is not used: a time-out or crash leaves no summary line.
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$expect" = pass ]; then
  if grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi

if grep -q "error(s) found" "$build/$name.log" && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: counterexample as expected ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $build/$name.log"
exit 1
