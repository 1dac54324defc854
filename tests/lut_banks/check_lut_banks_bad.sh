#!/usr/bin/env bash
# Banked LUT check at the ports against faulty wrappers

set -uo pipefail
work=${1:?usage: check_lut_banks_bad.sh WORK_FOLDER}

# Each fault patch and the results that it must fail; the other results must pass
faults=(
  "lut_mux_live_address frames iq_tx_on-sweep"
  "lut_bank_gate_enable commits writes-after-reset"
  "lane_gate_one_commit_edge frames commits writes-after-reset commit-edges iq_tx_on-sweep"
  "lut_write_unregistered commit-edges rst_dp_n-sweep"
  "lut_write_enable_early frames commit-edges rst_dp_n-sweep iq_tx_on-sweep"
  "write_request_no_reset rst_dp_n-sweep"
)
results="frames commits writes-after-reset commit-edges rst_dp_n-sweep iq_tx_on-sweep"

rm -rf "$work"
mkdir -p "$work"
missed=0
for entry in "${faults[@]}"; do
  read -r name failing <<< "$entry"
  patch_file=tests/faults/$name.patch
  copy=$work/$name
  log=$work/$name.log

  # Plant the fault in a copy of the project, without its build folder
  mkdir -p "$copy"
  rsync -a --exclude /build --exclude /.git ./ "$copy/" || { echo "lut_banks-bad: $name FAIL cannot copy the project"; missed=1; continue; }
  if ! (cd "$copy" && patch -p1 --quiet < "$OLDPWD/$patch_file"); then
    echo "lut_banks-bad: $name FAIL $patch_file does not apply"
    missed=1
    continue
  fi

  # The check must fail at these results and pass the others
  echo "lut_banks-bad: $name, expecting ${failing//-/ } to fail"
  (cd "$copy" && bash tests/lut_banks/check_lut_banks.sh build/check) > "$log" 2>&1
  status=$?
  grep -E "^lut_banks: .* FAIL |^lut_banks: FAIL" "$log" | grep -vE " offset [0-9]+ FAIL"
  wrong=""
  for result in $results; do
    text=${result//-/ }
    if [[ " $failing " == *" $result "* ]]; then
      grep -qE "^lut_banks: $text FAIL " "$log" || wrong="$wrong $text passed;"
    else
      grep -qE "^lut_banks: $text PASS " "$log" || wrong="$wrong $text did not pass;"
    fi
  done
  if [ "$status" -eq 0 ]; then
    echo "lut_banks-bad: $name FAIL the check passed, see $log"
    missed=1
  elif [ -n "$wrong" ]; then
    echo "lut_banks-bad: $name FAIL${wrong%;}, see $log"
    missed=1
  else
    echo "lut_banks-bad: $name PASS the check failed at ${failing//-/ }"
  fi
done

if [ "$missed" -eq 0 ]; then
  echo "lut_banks-bad: PASS every fault found"
else
  echo "lut_banks-bad: FAIL"
fi
exit "$missed"
