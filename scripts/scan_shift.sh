#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
level=""
netlists=()
out=""
case_file=""

usage() {
  echo "usage: scripts/scan_shift.sh --level resolver_partition|mgt [--netlist FILE]... [--out DIR] [--case FILE]"
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --level)
      level=${2:-}
      shift 2 || { echo "scan_shift: --level needs a level"; exit 1; }
      ;;
    --netlist)
      netlists+=("${2:-}")
      shift 2 || { echo "scan_shift: --netlist needs a file"; exit 1; }
      ;;
    --out)
      out=${2:-}
      shift 2 || { echo "scan_shift: --out needs a folder"; exit 1; }
      ;;
    --case)
      case_file=${2:-}
      shift 2 || { echo "scan_shift: --case needs a file"; exit 1; }
      ;;
    *)
      echo "scan_shift: unknown argument $1"
      usage
      exit 1
      ;;
  esac
done

# Take the final netlists of the level by default
final() {
  echo "build/$1/results/asap7/$1/base/6_final.v"
}
case "$level" in
  resolver_partition)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$(final resolver_partition)")
    ;;
  mgt)
    [ ${#netlists[@]} -gt 0 ] || netlists=("$(final mgt)" "$(final resolver_partition)")
    ;;
  *)
    echo "scan_shift: unknown level '$level'"
    usage
    exit 1
    ;;
esac
out=${out:-build/scan_shift/$level}

# Check the tools and the inputs
for tool in openroad yosys verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool is not installed"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: FLOW_HOME is not set"
  exit 1
fi
for file in "${netlists[@]}" ${case_file:+"$case_file"}; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing file $file"
    exit 1
  fi
done
if ! grep -q "^module $level\b" "${netlists[@]}"; then
  echo "scan_shift: no netlist defines module $level"
  exit 1
fi

# The top's chains 0 to 35 must run through real partition flops, not a black box.
if [ "$level" = mgt ] && ! grep -q '^module resolver_partition\b' "${netlists[@]}"; then
  echo "scan_shift: the top needs the partition's netlist beside its own"
  exit 1
fi

# Read the flow's chain limit and chain plan
config="flow/$level/config.mk"
limit=$(sed -n 's/^export SCAN_CHAIN_LIMIT = *\([0-9][0-9]*\) *$/\1/p' "$config")
plan=$(sed -n 's/^export SCAN_CHAINS = //p' "$config")
if [ -z "$limit" ] || [ -z "$plan" ]; then
  echo "scan_shift: no SCAN_CHAIN_LIMIT or SCAN_CHAINS in $config"
  exit 1
fi
declare -A planned
read -r -a words <<< "$plan"
for ((w = 0; w + 2 < ${#words[@]}; w += 3)); do
  for ((c = words[w + 1]; c < words[w + 1] + words[w + 2]; c++)); do
    planned[$c]=${words[w]}
  done
done

mkdir -p "$out/models" || exit 1
out=$(cd "$out" && pwd)
for ((i = 0; i < ${#netlists[@]}; i++)); do
  netlists[i]=$(realpath "${netlists[i]}")
done
echo "scan_shift: $level from ${netlists[*]}"
echo "scan_shift: chains of at most $limit flops, planned: $plan"
start=$(date +%s)

# Model the cells from the slow Liberty files
platform="$FLOW_HOME/platforms/asap7"
libraries=("$platform"/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)
if [ ! -f "${libraries[0]}" ]; then
  echo "scan_shift: no slow Liberty files in $platform/lib/NLDM"
  exit 1
fi
step=$(date +%s)
echo "scan_shift: modelling cells from ${#libraries[@]} Liberty files"
commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
commands+="write_verilog -noattr $out/models/cells.v; design -reset; "

# Keep only the ports of the SRAMs, which are on no chain
commands+="read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib; "
commands+="read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib; "
commands+="write_verilog -noattr -blackboxes $out/models/srams.v"
if ! TMPDIR=/tmp timeout 300 yosys -q -p "$commands" > "$out/models.log" 2>&1; then
  tail -5 "$out/models.log"
  echo "scan_shift: FAIL, the cell models were not written, see $out/models.log"
  exit 1
fi

# Wrap the clock gate model in every ICG cell, because read_liberty skips cells that have no output function
{
  echo "// Written by scripts/scan_shift.sh from the ASAP7 clock gate cells"
  for cell in $(zcat -f "${libraries[@]}" | sed -n 's/^ *cell *( *"\{0,1\}\(ICG[A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u); do
    echo
    echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
    echo "  clock_gate_cell gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
} > "$out/models/clock_gates.v"
gates=$(grep -c '^module' "$out/models/clock_gates.v")
if [ "$gates" -eq 0 ]; then
  echo "scan_shift: FAIL, no clock gate cell found in the Liberty files"
  exit 1
fi
echo "scan_shift: $(grep -c '^module' "$out/models/cells.v") cell models and $gates clock gates ($(($(date +%s) - step)) s)"

# Trace the chains in the linked netlist, after the failing case if one is given
step=$(date +%s)
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs+=" $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef"
simulated=("${netlists[@]}")
case_env=()
if [ -n "$case_file" ]; then
  case_env=(SCAN_CASE="$(realpath "$case_file")" SCAN_CASE_NETLIST="$out/case.v")
  simulated=("$out/case.v")
fi
rm -f "$out/trace.txt" "$out/case.v"
echo "scan_shift: tracing the chains"
env TMPDIR=/tmp SCAN_LEFS="$lefs" SCAN_NETLISTS="${netlists[*]}" SCAN_LEVEL="$level" SCAN_TRACE="$out/trace.txt" \
  "${case_env[@]}" timeout 900 openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift/trace.tcl \
  > "$out/trace.log" 2>&1 &
trace_pid=$!
tail --pid="$trace_pid" -n +1 -f "$out/trace.log" | grep --line-buffered '^trace:'
wait "$trace_pid"
status=$?
if [ $status -ne 0 ] || ! grep -q '^unchained ' "$out/trace.txt" 2> /dev/null; then
  grep -E 'ERROR|Error' "$out/trace.log" | head -5
  echo "scan_shift: FAIL, the trace ended with status $status, see $out/trace.log"
  exit 1
fi
chains=$(sed -n 's/^chains \([0-9][0-9]*\)$/\1/p' "$out/trace.txt")
if [ -z "$chains" ] || [ "$chains" -eq 0 ]; then
  echo "scan_shift: FAIL, the netlist has no scan input"
  exit 1
fi
echo "scan_shift: traced $chains chains ($(($(date +%s) - step)) s)"

# Build the simulation
# Verilator's scoped DFG pass takes minutes on the four linked partitions and gains nothing for a
# run this short, so it is left out, and the C++ is compiled without optimization for the same reason.
step=$(date +%s)
defines=(+define+SCAN_CHAINS="$chains" +define+SCAN_DESIGN="$level")
[ "$level" = mgt ] && defines+=(+define+SCAN_LINK_CLOCK)
rm -rf "$out/sim"
echo "scan_shift: building the simulation with $(verilator --version)"
if ! timeout 1800 verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dfg-scoped \
    --top-module scan_shift_tb -Mdir "$out/sim" -o scan_shift_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${defines[@]}" "$out/models/cells.v" "$out/models/clock_gates.v" "$out/models/srams.v" \
    scripts/scan_shift/clock_gate_cell.sv "${simulated[@]}" scripts/scan_shift/scan_shift_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -10
  echo "scan_shift: FAIL, the build failed, see $out/build.log"
  exit 1
fi
echo "scan_shift: built ($(($(date +%s) - step)) s)"

# Shift
step=$(date +%s)
echo "scan_shift: running"
: > "$out/run.log"
timeout 600 "$out/sim/scan_shift_tb" > "$out/run.log" 2>&1 &
run_pid=$!
tail --pid="$run_pid" -n +1 -f "$out/run.log" | grep --line-buffered -E '^SCAN (shift|DONE)'
wait "$run_pid"
status=$?
if [ $status -ne 0 ] || ! grep -q '^SCAN DONE$' "$out/run.log"; then
  echo "scan_shift: FAIL, the simulation ended with status $status, see $out/run.log"
  exit 1
fi
echo "scan_shift: ran ($(($(date +%s) - step)) s)"

# Judge each chain by its trace and its simulation
failed=0
total=0
for ((c = 0; c < chains; c++)); do
  traced=$(grep "^chain $c " "$out/trace.txt")
  result=$(grep "^SCAN chain $c " "$out/run.log")
  read -r _ _ _ flops word _ <<< "$traced"
  read -r _ _ _ _ arrival _ inverted _ mismatches _ depth <<< "$result"
  total=$((total + ${flops:-0}))
  reasons=()
  clock=""
  if [ -z "$traced" ] || [ -z "$result" ] || [ -z "$arrival" ] || [ -z "$depth" ]; then
    reasons+=("no result")
  elif [ "$word" = error ]; then
    reasons+=("${traced#* error }")
  else
    read -r _ _ _ _ _ traced_inverted _ clock <<< "$traced"
    [[ "$clock" == *,* ]] && reasons+=("mixes $clock")
    [ "$clock" = unknown ] && reasons+=("no clock port reaches a flop")
    if [ -n "${planned[$c]:-}" ] && [ "$clock" != "${planned[$c]}" ]; then
      reasons+=("planned on ${planned[$c]}")
    fi
    [ "$flops" -gt "$limit" ] && reasons+=("above the limit of $limit")
    [ "$arrival" != "$flops" ] && reasons+=("marker arrived at $arrival, expected $flops")
    [ "$inverted" != "$traced_inverted" ] && reasons+=("inversion $inverted, traced $traced_inverted")
  fi
  if [ -n "$mismatches" ] && [ "$mismatches" != 0 ]; then
    reasons+=("$mismatches of $depth bits wrong")
  fi
  if [ ${#reasons[@]} -eq 0 ]; then
    printf 'chain %2d  %4d flops  %-8s  PASS\n' "$c" "$flops" "$clock"
  else
    failed=$((failed + 1))
    detail=$(printf '%s, ' "${reasons[@]}")
    printf 'chain %2d  %4d flops  %-8s  FAIL  %s\n' "$c" "${flops:-0}" "${clock:--}" "${detail%, }"
  fi
done

# Check the planned chains, the flops without scan and the flops on no chain
for c in "${!planned[@]}"; do
  if [ "$c" -ge "$chains" ]; then
    echo "scan_shift: planned chain $c has no scan input"
    failed=$((failed + 1))
  fi
done
unscanned=$(sed -n 's/^unscanned \([0-9][0-9]*\)$/\1/p' "$out/trace.txt")
if [ "$unscanned" != 0 ]; then
  echo "scan_shift: ${unscanned:-an unknown number of} flops or latches have no scan, see $out/trace.log"
  failed=$((failed + 1))
fi
unchained=$(sed -n 's/^unchained \([0-9][0-9]*\)$/\1/p' "$out/trace.txt")
if [ "$unchained" != 0 ]; then
  echo "scan_shift: ${unchained:-an unknown number of} scan flops are on no chain, see $out/trace.log"
  failed=$((failed + 1))
fi

echo "scan_shift: $chains chains, $total flops, $(($(date +%s) - start)) s"
if [ $failed -ne 0 ]; then
  echo "scan_shift: FAIL, $failed of the checks above"
  exit 1
fi
echo "scan_shift: PASS"
