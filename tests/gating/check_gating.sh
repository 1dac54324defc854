#!/usr/bin/env bash
# Gated-clock edge count check

set -uo pipefail
work=${1:?usage: check_gating.sh WORK_FOLDER}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
verilator=${VERILATOR:-verilator}
seed=${GATING_SEED:-1}

fail() {
  echo "gating: FAIL $*"
  exit 1
}

# Collect kit cells, SRAM models, the RTL of design.json, the reference model and the testbench
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json cannot be read"
sources=("${cells[@]}" models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $rtl model/piedmont_model.sv tests/gating/gating_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build the two-state simulation, registers starting random
rm -rf "$work"
mkdir -p "$work"
echo "gating: building the RTL with Verilator, log $work/build.log"
# Compile the C++ without optimization, because the build takes far longer than the run
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --x-assign unique --x-initial unique --top-module gating_tb --Mdir "$work/obj" -o gating \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed"; }

# Run it, printing each judged line as it comes
echo "gating: simulating, seed $seed, log $work/run.log"
timeout 120 "$work/obj/gating" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered "^gating:"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation timed out"

# Judge by the exit, the verdict and the counts, which must add up
verdict=$(grep -E "^GATING (PASS|FAIL)$" "$work/run.log" | tail -n 1)
summary=$(grep -E "^gating: [0-9]+ passed, [0-9]+ failed$" "$work/run.log" | tail -n 1)
[ -n "$verdict" ] && [ -n "$summary" ] || fail "the simulation ended without a verdict (exit $status)"
judged=$(grep -cE "^gating: .* (PASS|FAIL) [0-9]+ edges, expected " "$work/run.log")
failures=$(grep -cE "^gating: .* FAIL [0-9]+ edges, expected " "$work/run.log")
read -r claimed_passed claimed_failed < <(echo "$summary" | sed -E 's/^gating: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/')
[ "$judged" -eq $((claimed_passed + claimed_failed)) ] && [ "$failures" -eq "$claimed_failed" ] \
  || fail "the summary does not match the $judged judged lines"

# Name each gate with a wrong count
for gate in $(grep -E "^gating: .* FAIL [0-9]+ edges, expected " "$work/run.log" | sed -E 's/.* ([a-z0-9]+) +FAIL [0-9]+ edges.*/\1/' | sort -u); do
  wrong=$(grep -cE "^gating: .* $gate +FAIL [0-9]+ edges, expected " "$work/run.log")
  phases=$(grep -cE "^gating: .* $gate +(PASS|FAIL) [0-9]+ edges, expected " "$work/run.log")
  echo "gating: $gate is wrong in $wrong of $phases phases"
done

# The saturation count read back after the saturating stream
read_backs=$(grep -cE "^gating: .* LEVEL_SAT (PASS|FAIL) reads " "$work/run.log")
read_failures=$(grep -cE "^gating: .* LEVEL_SAT FAIL reads " "$work/run.log")
[ "$read_failures" -eq 0 ] || echo "gating: LEVEL_SAT is wrong in $read_failures of $read_backs read-backs"
stimulus_errors=$(sed -nE 's/^gating: ([0-9]+) stimulus errors$/\1/p' "$work/run.log" | tail -n 1)

[ "$status" -eq 0 ] || fail "the simulation exited with $status"
[ "$read_backs" -gt 0 ] || fail "no LEVEL_SAT read-back was judged"
[ "${stimulus_errors:-1}" -eq 0 ] || fail "${stimulus_errors:-unknown} stimulus errors"
[ "$verdict" = "GATING PASS" ] && [ "$failures" -eq 0 ] && [ "$read_failures" -eq 0 ] \
  || fail "$failures of $judged counts and $read_failures of $read_backs LEVEL_SAT read-backs are wrong"
gates=$(grep -E "^gating: .* (PASS|FAIL) [0-9]+ edges, expected " "$work/run.log" \
  | sed -E 's/.* ([a-z0-9]+) +(PASS|FAIL) [0-9]+ edges.*/\1/' | sort -u | wc -l)
echo "gating: PASS $judged counts of $gates gates and $read_backs LEVEL_SAT read-back"
