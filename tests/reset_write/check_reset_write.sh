#!/usr/bin/env bash
# Bus reset across clk_dp register writes

set -uo pipefail
work=${1:?usage: check_reset_write.sh WORK_FOLDER}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
verilator=${VERILATOR:-verilator}

fail() {
  echo "reset_write: FAIL $*"
  exit 1
}

# Collect the kit's cells, the SRAM models, the RTL of design.json and the testbench
cells=("$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models under $flow_home/platforms/asap7/verilog/stdcell"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json cannot be read"
sources=("${cells[@]}" models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $rtl tests/reset_write/reset_write_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build the two-state simulation, registers starting random
rm -rf "$work"
mkdir -p "$work"
echo "reset_write: building the RTL with Verilator, log $work/build.log"
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module reset_write_tb --Mdir "$work/obj" -o reset_write \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed"; }

# Run it, printing each offset as it is judged
echo "reset_write: simulating, log $work/run.log"
timeout 120 "$work/obj/reset_write" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$work/run.log" \
  | grep --line-buffered "^reset_write:"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation timed out"

# Judge by the exit, the verdict and the offsets, which must add up
verdict=$(grep -E "^RESET_WRITE (PASS|FAIL)$" "$work/run.log" | tail -n 1)
summary=$(grep -E "^reset_write: [0-9]+ offsets, [0-9]+ performed, [0-9]+ not performed, [0-9]+ wrong$" "$work/run.log" | tail -n 1)
[ -n "$verdict" ] && [ -n "$summary" ] || fail "the simulation ended without a verdict (exit $status)"
read -r offsets performed dropped wrong < <(echo "$summary" \
  | sed -E 's/^reset_write: ([0-9]+) offsets, ([0-9]+) performed, ([0-9]+) not performed, ([0-9]+) wrong$/\1 \2 \3 \4/')
lines=$(grep -cE "^reset_write: [A-Z_]+ +offset [0-9]+ (PASS|FAIL), " "$work/run.log")
failed_lines=$(grep -cE "^reset_write: [A-Z_]+ +offset [0-9]+ FAIL, " "$work/run.log")
[ "$lines" -eq "$offsets" ] && [ "$failed_lines" -eq "$wrong" ] || fail "the summary does not match the $lines judged offsets"
[ "$offsets" -gt 0 ] || fail "no offset was judged"

[ "$status" -eq 0 ] || fail "the simulation exited with $status"
[ "$verdict" = "RESET_WRITE PASS" ] && [ "$wrong" -eq 0 ] || fail "$wrong of $offsets offsets wrong"
echo "reset_write: PASS $offsets offsets, $performed writes performed, $dropped not performed"
