#!/usr/bin/env bash
# Banked LUT wrapper check against faulty wrappers

set -uo pipefail
work=${1:?usage: check_lut_ram_bad.sh WORK_FOLDER}

# Each fault patch and the results that it must fail; the other results must pass
faults=(
  "lut_select_every_edge rd_out"
  "lut_mux_live_address rd_out"
  "lut_bank_gate_enable low-bank"
  "lut_high_enable_address rd_out high-bank"
)
results="rd_out low-bank high-bank low-bank-in-scan-mode high-bank-in-scan-mode"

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
  rsync -a --exclude /build --exclude /.git ./ "$copy/" || { echo "lut_ram-bad: $name FAIL cannot copy the project"; missed=1; continue; }
  if ! (cd "$copy" && patch -p1 --quiet < "$OLDPWD/$patch_file"); then
    echo "lut_ram-bad: $name FAIL $patch_file does not apply"
    missed=1
    continue
  fi

  # The check must fail at these results and pass the others
  echo "lut_ram-bad: $name, expecting ${failing//-/ } to fail"
  (cd "$copy" && bash tests/lut_ram/check_lut_ram.sh build/check) > "$log" 2>&1
  status=$?
  grep -E "^lut_ram: .* FAIL |^lut_ram: FAIL" "$log"
  wrong=""
  for result in $results; do
    text=${result//-/ }
    if [[ " $failing " == *" $result "* ]]; then
      grep -qE "^lut_ram: $text FAIL " "$log" || wrong="$wrong $text passed;"
    else
      grep -qE "^lut_ram: $text PASS " "$log" || wrong="$wrong $text did not pass;"
    fi
  done
  if [ "$status" -eq 0 ]; then
    echo "lut_ram-bad: $name FAIL the check passed, see $log"
    missed=1
  elif [ -n "$wrong" ]; then
    echo "lut_ram-bad: $name FAIL${wrong%;}, see $log"
    missed=1
  else
    echo "lut_ram-bad: $name PASS the check failed at ${failing//-/ }"
  fi
done

if [ "$missed" -eq 0 ]; then
  echo "lut_ram-bad: PASS every fault found"
else
  echo "lut_ram-bad: FAIL"
fi
exit "$missed"
