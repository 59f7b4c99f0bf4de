#!/usr/bin/env bash
# Flat timing runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out="build/flat_timing"
modes="func shift"
corners="slow fast"
case_file=""
budget_case=""
slew_limit=""
func_sdc=""
top_netlist="build/signoff/mgt/layout/final.v"
partition_netlist="build/signoff/resolver_partition/layout/final.v"
top_spef="build/signoff/mgt/parasitics/CORNER.spef"
partition_spef="build/signoff/resolver_partition/parasitics/CORNER.spef"

usage() {
  echo "usage: scripts/flat_timing.sh [--out DIR] [--modes LIST] [--corners LIST] [--case FILE]"
  echo "         [--top-netlist FILE] [--partition-netlist FILE] [--top-spef FILE] [--partition-spef FILE]"
  echo "         [--budget-case FILE] [--slew-limit PS] [--func-sdc FILE]"
  echo "CORNER in a parasitics file name stands for the sign-off corner, SS or FF."
  echo "--budget-case adds constraints to the partition's own when its port budgets are read."
  echo "--slew-limit replaces the partition views' input slew limit, VIEW_INPUT_SLEW of its flow settings."
  echo "--func-sdc replaces the top's functional constraints, constraints/mgt.func.sdc (the ECO revision's)."
}

# Read the options
while [ $# -gt 0 ]; do
  if [ "$1" = "--help" ]; then
    usage
    exit 0
  fi
  if [ $# -lt 2 ]; then
    echo "flat_timing: $1 needs a value"
    usage
    exit 1
  fi
  case "$1" in
    --out) out=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --case) case_file=$2 ;;
    --budget-case) budget_case=$2 ;;
    --slew-limit) slew_limit=$2 ;;
    --func-sdc) func_sdc=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --partition-netlist) partition_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --partition-spef) partition_spef=$2 ;;
    *)
      echo "flat_timing: unknown argument $1"
      usage
      exit 1
      ;;
  esac
  shift 2
done

# Check the tools and the inputs
for tool in sta timeout stdbuf; do
  if ! command -v "$tool" > /dev/null; then
    echo "flat_timing: $tool is not installed"
    exit 1
  fi
done
for file in "$top_netlist" "$partition_netlist" ${case_file:+"$case_file"} ${budget_case:+"$budget_case"} ${func_sdc:+"$func_sdc"}; do
  if [ ! -f "$file" ]; then
    echo "flat_timing: missing $file"
    exit 1
  fi
done

# Take the input slew limit of the partition's views
if [ -z "$slew_limit" ]; then
  slew_limit=$(awk '$1 == "export" && $2 == "VIEW_INPUT_SLEW" { print $4 }' flow/resolver_partition/config.mk)
fi
if ! [[ "$slew_limit" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "flat_timing: no input slew limit, VIEW_INPUT_SLEW in flow/resolver_partition/config.mk or --slew-limit"
  exit 1
fi
mkdir -p "$out" || exit 1
: > "$out/figures.txt"

# Read one figure from a session's log
figure_of() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

# Run one session a mode and corner
# Sessions run one after another, each on four threads.
failed=0
for mode in $modes; do
  for corner in $corners; do
    case "$corner" in
      slow) tag=SS ;;
      fast) tag=FF ;;
      *)
        echo "flat_timing: unknown corner $corner"
        exit 1
        ;;
    esac
    log="$out/${mode}_$corner.log"
    echo "flat_timing: $mode $corner, log in $log"
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" \
      FLAT_TOP_NETLIST="$top_netlist" FLAT_PARTITION_NETLIST="$partition_netlist" \
      FLAT_TOP_SPEF="${top_spef//CORNER/$tag}" FLAT_PARTITION_SPEF="${partition_spef//CORNER/$tag}" \
      ${case_file:+FLAT_CASE="$case_file"} ${budget_case:+FLAT_BUDGET_CASE="$budget_case"} \
      ${func_sdc:+FLAT_FUNC_SDC="$func_sdc"} \
      FLAT_SLEW_LIMIT="$slew_limit" FLAT_BUDGET_TABLE="$out/${mode}_${corner}_budgets.txt" \
      timeout 3600 stdbuf -oL sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 &
    run_pid=$!
    tail --pid="$run_pid" -n +1 -f "$log" | grep --line-buffered -E '^(flat_timing|FIGURE|budget |  no |  partial |Error)'
    wait "$run_pid"
    status=$?
    if [ $status -ne 0 ] || ! grep -q '^flat_timing: done' "$log"; then
      echo "flat_timing: FAIL, $mode $corner ended with status $status, see $log"
      failed=1
      continue
    fi

    # Name each figure by mode and corner
    grep '^FIGURE ' "$log" \
      | sed -E -e "s/^FIGURE (\S+)_ps /FIGURE \1_${mode}_${corner}_ps /" \
        -e "t" -e "s/^FIGURE (\S+) /FIGURE \1_${mode}_${corner} /" >> "$out/figures.txt"

    # Judge setup and hold
    for check in setup hold; do
      slack=$(awk -v name="flat_${check}_wns_ps" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
      if [ -z "$slack" ]; then
        echo "flat_timing: FAIL, no $check slack in $log"
        failed=1
      elif awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
        echo "PASS flat $check $mode $corner: worst slack $slack ps"
      else
        echo "FAIL flat $check $mode $corner: worst slack $slack ps"
        failed=1
      fi
    done

    # Judge the partitions' port budgets at the slow corner
    if [ "$corner" = slow ]; then
      budget_misses=$(figure_of "$log" flat_budget_misses)
      slew_misses=$(figure_of "$log" flat_slew_misses)
      margin=$(figure_of "$log" flat_budget_margin_ps)
      slew=$(figure_of "$log" flat_input_slew_ps)
      if [ -z "$budget_misses" ] || [ -z "$slew_misses" ]; then
        echo "FAIL flat budgets $mode $corner: no budget table in $log"
        failed=1
      elif [ "$budget_misses" -eq 0 ] && [ "$slew_misses" -eq 0 ]; then
        echo "PASS flat budgets $mode $corner: worst margin $margin ps, worst input slew $slew ps"
      else
        echo "FAIL flat budgets $mode $corner: $budget_misses pins miss their budget (worst margin $margin ps)," \
          "$slew_misses their slew limit (worst $slew ps against $slew_limit ps), listed in $log"
        failed=1
      fi
    fi
  done
done

echo "flat_timing: figures in $out/figures.txt"
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
