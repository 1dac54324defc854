#!/usr/bin/env bash
# Bus response while hresetn is low

set -uo pipefail
usage="usage: check_bus_reset.sh WORK_FOLDER RTL_FOLDER"
work=${1:?$usage}
rtl_dir=${2:?$usage}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
verilator=${VERILATOR:-verilator}
seeds=(1 2 3 4)

fail() {
  echo "bus_reset: FAIL $*"
  exit 1
}

# Collect the kit's cells, the SRAM models, the RTL of design.json from RTL_FOLDER and the testbench
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
rtl=$(python3 -c "
import json, os, sys
print(' '.join(os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open('design.json'))['files']))
" "$rtl_dir") || fail "design.json cannot be read"
sources=("${cells[@]}" models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $rtl
  tb/piedmont_pins.sv tb/piedmont_harness.sv tests/bus_reset/bus_reset_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build the two-state simulation, registers starting random
rm -rf "$work"
mkdir -p "$work"
echo "bus_reset: building the RTL of $rtl_dir with Verilator, log $work/build.log"
# Compile the C++ without optimization, because the build takes far longer than the runs
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-assign unique --x-initial unique --top-module bus_reset_tb --Mdir "$work/obj" -o bus_reset \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed"; }

# Judge one run by its exit, its verdict and its counts, which must add up
case_line="^bus_reset: (power-up|[A-Za-z_]+ (write|read) edge [0-9]+)"

judge_run() {
  local log=$1
  local status=$2
  local verdict summary lines failed_lines cases passed failed others

  [ "$status" -eq 124 ] && { echo "the simulation timed out"; return; }
  verdict=$(grep -E "^BUS_RESET (PASS|FAIL)$" "$log" | tail -n 1)
  summary=$(grep -E "^bus_reset: [0-9]+ cases, [0-9]+ passed, [0-9]+ failed, [0-9]+ other failures$" "$log" | tail -n 1)
  [ -n "$verdict" ] && [ -n "$summary" ] || { echo "the simulation ended without a verdict (exit $status)"; return; }
  read -r cases passed failed others < <(echo "$summary" \
    | sed -E 's/^bus_reset: ([0-9]+) cases, ([0-9]+) passed, ([0-9]+) failed, ([0-9]+) other failures$/\1 \2 \3 \4/')
  lines=$(grep -cE "$case_line (PASS|FAIL), " "$log")
  failed_lines=$(grep -cE "$case_line FAIL, " "$log")
  [ "$lines" -eq "$cases" ] && [ "$failed_lines" -eq "$failed" ] && [ $((passed + failed)) -eq "$cases" ] \
    || { echo "the summary does not match the $lines judged cases"; return; }
  [ "$cases" -gt 1 ] || { echo "no transfer was cut"; return; }
  [ "$status" -eq 0 ] || { echo "the simulation exited with $status"; return; }
  [ "$verdict" = "BUS_RESET PASS" ] && [ "$failed" -eq 0 ] && [ "$others" -eq 0 ] \
    || echo "$failed of $cases cases failed, $others other failures"
}

# Run each seed from its own random start state
failed_seeds=0
total_cases=0
for seed in "${seeds[@]}"; do
  log=$work/seed$seed.log
  echo "bus_reset: seed $seed, log $log"
  timeout 120 "$work/obj/bus_reset" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$log" \
    | grep --line-buffered "^bus_reset:"
  status=${PIPESTATUS[0]}
  problem=$(judge_run "$log" "$status")
  if [ -n "$problem" ]; then
    echo "bus_reset: FAIL seed $seed, $problem"
    failed_seeds=$((failed_seeds + 1))
  else
    total_cases=$((total_cases + $(grep -cE "$case_line PASS, " "$log")))
  fi
done

[ "$failed_seeds" -eq 0 ] || fail "$failed_seeds of ${#seeds[@]} seeds failed"
echo "bus_reset: PASS ${#seeds[@]} seeds, $total_cases cases, HREADYOUT 1 and HRESP 0 at every edge with hresetn low"
