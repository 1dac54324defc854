#!/usr/bin/env bash
# Gated-clock check against gates held open

set -uo pipefail
work=${1:?usage: check_gating_bad.sh WORK_FOLDER}

# Each fault patch and the gates that the check must name
faults=(
  "lane1_gate_test_enable lane1"
  "capture_gate_enable capture"
  "front_gate_enable front"
  "bank_gate_enable bank"
  "bank_gate_saturated bank"
  "lut_bank_gate_enable lut0low lut1low lut2low lut3low"
  "lut_high_enable_address lut0high lut1high lut2high lut3high"
  "lut_bank_test_enable_high lut0high lut0low lut1high lut1low lut2high lut2low lut3high lut3low"
  "lut_bank_test_enable_low lut0high lut0low lut1high lut1low lut2high lut2low lut3high lut3low"
  "lane_gate_one_commit_edge lane0 lane1 lane2 lane3 lut0high lut1high lut2high lut3high"
  "lane_gate_commit_held lane0 lane1 lane2 lane3"
)

rm -rf "$work"
mkdir -p "$work"
missed=0
for entry in "${faults[@]}"; do
  read -r name gates <<< "$entry"
  patch_file=tests/faults/$name.patch
  copy=$work/$name
  log=$work/$name.log

  # Plant the fault in a copy of the project, without its build folder
  mkdir -p "$copy"
  rsync -a --exclude /build --exclude /.git ./ "$copy/" || { echo "gating-bad: $name FAIL cannot copy the project"; missed=1; continue; }
  if ! (cd "$copy" && patch -p1 --quiet < "$OLDPWD/$patch_file"); then
    echo "gating-bad: $name FAIL $patch_file does not apply"
    missed=1
    continue
  fi

  # The check must fail and name these gates and no other
  echo "gating-bad: $name, expecting $gates"
  (cd "$copy" && make --no-print-directory check-gating) > "$log" 2>&1
  status=$?
  named=$(grep -E "^gating: [a-z0-9]+ is wrong in " "$log" | awk '{print $2}' | sort -u | tr '\n' ' ')
  expected=$(echo "$gates" | tr ' ' '\n' | sort -u | tr '\n' ' ')
  grep -E "^gating: [a-z0-9]+ is wrong in |^gating: FAIL" "$log"
  if [ "$status" -eq 0 ]; then
    echo "gating-bad: $name FAIL the check passed, see $log"
    missed=1
  elif [ "$named" != "$expected" ]; then
    echo "gating-bad: $name FAIL the check named '${named% }', not $gates, see $log"
    missed=1
  else
    echo "gating-bad: $name PASS the check failed at $gates"
  fi
done

if [ "$missed" -eq 0 ]; then
  echo "gating-bad: PASS every fault found at its gates"
else
  echo "gating-bad: FAIL"
fi
exit "$missed"
