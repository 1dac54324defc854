#!/usr/bin/env bash
# Banked LUTs at the ports of the block

set -uo pipefail
work=${1:?usage: check_lut_banks.sh WORK_FOLDER}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
verilator=${VERILATOR:-verilator}
seed=${LUT_BANKS_SEED:-1}

fail() {
  echo "lut_banks: FAIL $*"
  exit 1
}

# Collect the kit's cells, the SRAM models, the RTL of design.json, the reference model, the harness and the testbench
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json cannot be read"
sources=("${cells[@]}" models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $rtl model/piedmont_model.sv
  tb/piedmont_pins.sv tb/piedmont_harness.sv tests/lut_banks/lut_banks_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build the two-state simulation, registers and arrays starting random
rm -rf "$work"
mkdir -p "$work"
echo "lut_banks: building the RTL with Verilator, log $work/build.log"
# Compile the C++ without optimization, because the build takes far longer than the run
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-assign unique --x-initial unique --top-module lut_banks_tb --Mdir "$work/obj" -o lut_banks \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed"; }

# Run it, printing its progress and its judged lines
echo "lut_banks: simulating, seed $seed, log $work/run.log"
timeout 300 "$work/obj/lut_banks" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered "^lut_banks:"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation timed out"

# Judge by the exit, the verdict and the six result lines
names="frames|commits|writes after reset|commit edges|rst_dp_n sweep|iq_tx_on sweep"
verdict=$(grep -E "^LUT_BANKS (PASS|FAIL)$" "$work/run.log" | tail -n 1)
results=$(grep -cE "^lut_banks: ($names) (PASS|FAIL) " "$work/run.log")
failures=$(grep -cE "^lut_banks: ($names) FAIL " "$work/run.log")
stimulus_errors=$(sed -nE 's/^lut_banks: ([0-9]+) stimulus errors$/\1/p' "$work/run.log" | tail -n 1)
compared=$(sed -nE 's/^lut_banks: frames (PASS|FAIL) ([0-9]+) compared.*/\2/p' "$work/run.log" | tail -n 1)
offsets=$(grep -cE "^lut_banks: (rst_dp_n|iq_tx_on) offset [0-9]+ (PASS|FAIL), " "$work/run.log")
[ -n "$verdict" ] && [ "$results" -eq 6 ] || fail "the simulation ended without a verdict (exit $status)"
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
[ "${stimulus_errors:-1}" -eq 0 ] || fail "${stimulus_errors:-unknown} stimulus errors"
[ "$verdict" = "LUT_BANKS PASS" ] && [ "$failures" -eq 0 ] || fail "$failures of 6 results are wrong"
echo "lut_banks: PASS $compared frames equal to the model's, every commit written at its second lane edge in its own bank, $offsets reset and iq_tx_on offsets"
