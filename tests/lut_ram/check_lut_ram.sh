#!/usr/bin/env bash
# Banked LUT wrapper against the single macro

set -uo pipefail
work=${1:?usage: check_lut_ram.sh WORK_FOLDER}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
verilator=${VERILATOR:-verilator}
seed=${LUT_RAM_SEED:-1}

fail() {
  echo "lut_ram: FAIL $*"
  exit 1
}

# Collect the kit's cells, both LUT macro models, the wrapper and its clock gate, and the testbench
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
sources=("${cells[@]}" models/fakeram7_128x64.sv models/fakeram_256x64.sv rtl/clock_gate.sv rtl/lut_ram.sv
  tests/lut_ram/lut_ram_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build the two-state simulation, registers and arrays starting random
rm -rf "$work"
mkdir -p "$work"
echo "lut_ram: building the wrapper with Verilator, log $work/build.log"
# Compile the C++ without optimization, because the build takes far longer than the run
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-assign unique --x-initial unique --top-module lut_ram_tb --Mdir "$work/obj" -o lut_ram \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed"; }

# Run it, printing its progress and its judged lines
echo "lut_ram: simulating, seed $seed, log $work/run.log"
timeout 120 "$work/obj/lut_ram" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered "^lut_ram:"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation timed out"

# Judge by the exit, the verdict and the five result lines
verdict=$(grep -E "^LUT_RAM (PASS|FAIL)$" "$work/run.log" | tail -n 1)
results=$(grep -cE "^lut_ram: (rd_out|low bank|high bank|low bank in scan mode|high bank in scan mode) (PASS|FAIL) " "$work/run.log")
failures=$(grep -cE "^lut_ram: (rd_out|low bank|high bank|low bank in scan mode|high bank in scan mode) FAIL " "$work/run.log")
stimulus_errors=$(sed -nE 's/^lut_ram: ([0-9]+) stimulus errors$/\1/p' "$work/run.log" | tail -n 1)
compared=$(sed -nE 's/^lut_ram: rd_out (PASS|FAIL) ([0-9]+) cycles compared.*/\2/p' "$work/run.log" | tail -n 1)
[ -n "$verdict" ] && [ "$results" -eq 5 ] || fail "the simulation ended without a verdict (exit $status)"
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
[ "${stimulus_errors:-1}" -eq 0 ] || fail "${stimulus_errors:-unknown} stimulus errors"
[ "$verdict" = "LUT_RAM PASS" ] && [ "$failures" -eq 0 ] || fail "$failures of 5 results are wrong"
echo "lut_ram: PASS $compared words equal to the single macro's, every bank edge at an access"
