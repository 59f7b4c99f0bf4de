#!/usr/bin/env bash
# Testbench runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/bench}"
period_ns=0.909
cd "$root" || exit 1

# Collect the sources
files=(rtl/mgt_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mgt_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv tb/mgt_model.sv tb/mgt_tb.sv)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing source $file"
    exit 1
  fi
done

# Build
mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mgt_tb -Mdir "$build/obj" -o mgt_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "run.sh: the build failed, see $build/build.log"
  exit 1
fi

# Take the runs that sign-off's bench check makes
if ! runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); then
  echo "run.sh: no bench runs in design.json"
  exit 1
fi

# Run each
failed=0
passed=0
while read -r line; do
  [ -z "${line// }" ] && continue
  name=$(echo "$line" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr ',=' '__').log"
  read -r -a plusargs <<< "$line"
  start=$(date +%s%N)
  timeout 300 "$build/obj/mgt_tb" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  echo "run $name"
  grep '^FIGURE ' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "  PASS ($milliseconds ms)"
    passed=$((passed + 1))
  else
    grep -E '^ERROR|%Error|Assertion|BENCH FAIL' "$log" | head -5 | sed 's/^/  /'
    echo "  FAIL (exit $status, $milliseconds ms), log $log"
    failed=$((failed + 1))
  fi
done <<< "$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
