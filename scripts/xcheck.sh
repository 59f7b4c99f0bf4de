#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out="build/xcheck"
patch_file=""

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      patch_file=${2:-}
      shift 2 || { echo "xcheck: --patch needs a file"; exit 1; }
      ;;
    --out)
      out=${2:-}
      shift 2 || { echo "xcheck: --out needs a folder"; exit 1; }
      ;;
    *)
      echo "xcheck: unknown argument $1"
      echo "usage: scripts/xcheck.sh [--patch FILE] [--out DIR]"
      exit 1
      ;;
  esac
done

# Check the tools
for tool in iverilog vvp patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool is not installed"
    exit 1
  fi
done

# Check a patched copy of the RTL when asked, leaving rtl/ as it is
rtl="rtl"
mkdir -p "$out" || exit 1
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    echo "xcheck: missing patch $patch_file"
    exit 1
  fi
  rm -rf "$out/rtl"
  cp -r rtl "$out/rtl" || exit 1
  echo "xcheck: applying $patch_file to a copy in $out/rtl"
  if ! patch --batch --forward -p1 -d "$out" < "$patch_file"; then
    echo "xcheck: the patch does not apply"
    exit 1
  fi
  rtl="$out/rtl"
fi

# Collect the sources, the package first
files=("$rtl/mgt_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/mgt_pkg.sv" ] || files+=("$file")
done
files+=(tb/models/*.sv tests/xcheck_tb.sv)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing source $file"
    exit 1
  fi
done

# Build
echo "xcheck: $(iverilog -V 2>&1 | head -n 1)"
echo "xcheck: building ${#files[@]} files with iverilog -g2012 in $out"
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "${files[@]}" > "$out/build.log" 2>&1; then
  grep -v 'cannot be synthesized' "$out/build.log" | head -20
  echo "xcheck: the build failed, see $out/build.log"
  exit 1
fi

# Run, printing the progress lines as they come
echo "xcheck: running"
: > "$out/run.log"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 &
run_pid=$!
tail --pid="$run_pid" -n +1 -f "$out/run.log" | grep --line-buffered -E '^(xcheck|XCHECK)'
wait "$run_pid"
status=$?

# Judge the log
last=$(grep -v '^$' "$out/run.log" | grep -v 'finish called' | tail -n 1)
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, the simulation ended with status $status, see $out/run.log"
  exit 1
fi
if grep -q -E '^(ERROR|XCHECK ERROR)' "$out/run.log" || [ "$last" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL, see $out/run.log"
  exit 1
fi
echo "xcheck: PASS"
