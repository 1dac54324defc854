#!/usr/bin/env bash
# Each own check against a bad input

set -uo pipefail
check_dir=$1
layout_def=$2
netlist=$3
chain_report=$4
bad_dir=$check_dir/bad
mkdir -p "$bad_dir"
read -r -a layout <<< "$LAYOUT_COMMAND"
missed=0

# Run one check, which must exit non-zero and print the expected line
expect_failure() {
  local name=$1 pattern=$2 log=$bad_dir/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(utilization|slvt|scan|scan shift|four-state|power):.*FAIL" "$log" | head -n 3
  if [ "$status" -eq 0 ]; then
    echo "bad input: $name passed, so the check is blind to it"
    missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "bad input: $name failed, but not with /$pattern/; see $log"
    missed=$((missed + 1))
  else
    echo "bad input: $name failed as it must"
  fi
}

echo "bad input: utilization of a layout without rows"
expect_failure utilization "^utilization: FAIL no core rows" \
  env DEF=tests/cases/cells_bad.def "${layout[@]}" scripts/check_utilization.tcl

echo "bad input: SLVT share of a layout with three SLVT cells in four"
expect_failure slvt "^slvt: FAIL 75.0% of standard cells are SLVT" \
  env DEF=tests/cases/cells_bad.def "${layout[@]}" scripts/check_slvt.tcl

echo "bad input: scan flush of a netlist with chain 5 cut"
python3 tests/cases/scan_cut_chain.py "$netlist" "$chain_report" "$bad_dir/scan_cut.v" || missed=$((missed + 1))
expect_failure scan_shift "^scan: chain 5 FAIL" \
  python3 scripts/check_scan_shift.py --chains "$chain_report" --netlist "$bad_dir/scan_cut.v" \
  --cells "$check_dir/cells" --work "$bad_dir/scan_shift"

echo "bad input: four-state run of the RTL without the AHB slave's state reset"
python3 tests/cases/four_state_bad_rtl.py "$bad_dir/rtl" || missed=$((missed + 1))
expect_failure four_state "^four-state: ahb_hreadyout is .*X" \
  python3 scripts/check_four_state.py --rtl-dir "$bad_dir/rtl" --cells "$check_dir/cells" \
  --work "$bad_dir/four_state"

echo "bad input: power with the workload's activity taken for idle"
expect_failure power "^power: FAIL idle .* is 100.0% of full load" \
  python3 scripts/check_power.py --def "$layout_def" --reuse "$check_dir/power" --idle-from workload \
  --work "$bad_dir/power"

if [ "$missed" -eq 0 ]; then
  echo "bad inputs: PASS every check failed as it must"
else
  echo "bad inputs: FAIL $missed checks missed their bad input"
  exit 1
fi
