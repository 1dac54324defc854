#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
stage=$1
folder=$2
depth=$3
build=${BUILD_DIR:-build/piedmont}
hints=${HINTS_DIR:-$build/synth_stages}
threads=${THREADS:-8}
rtl_dir=${RTL_DIR:-rtl}

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"

# Write the layout netlist without scan outputs
echo "equivalence: netlist of $stage"
STAGE=$stage NETLIST_OUT=$work/in/net.v laypnr -exit scripts/equivalence_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; exit 1; }

# Write the reference from the RTL, without scan outputs
echo "equivalence: reference from $rtl_dir, DPD_DEPTH=$depth"
libs=()
for lib in $EQUIV_LIBERTY; do
  libs+=(--lib "$lib")
done
gatesyn ref --top piedmont "${libs[@]}" -G "DPD_DEPTH=$depth" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$rtl_dir"/*.sv > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# Values that the RTL leaves open would let any netlist pass under the
# job's settings, so stop at them.
if grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/findings.txt"; then
  echo "equivalence: the reference leaves values open, see $work/in/findings.txt"
  exit 1
fi

# Take the synthesis stages as hints
cp -r "$hints" "$work/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'piedmont'"
  echo "verilog_design2_top: 'piedmont'"
  printf "liberty_files: ["
  separator=""
  for lib in $EQUIV_LIBERTY; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_dp', 'clk_obs', 'hclk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove it; only exit 0 is a pass. A difference exits 1 and anything else,
# such as no answer within the budget, exits 2.
echo "equivalence: proving, log $work/eqcheck.log"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$work/eqcheck.log" | tail -n 1 | cut -c 1-300 || true
if [ "$status" -eq 1 ]; then
  echo "equivalence: FAIL, the netlists differ"
  grep -h "diagnosis" "$work/eqcheck.log" | head -n 10 | cut -c 1-300 || true
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, no verdict (exit $status)"
  tail -n 10 "$work/run.log"
  exit 2
fi
echo "equivalence: PASS"
