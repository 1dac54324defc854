#!/usr/bin/env bash
# LUT commit met by a rising iq_tx_on

set -uo pipefail
work=${1:?usage: check_lut_tx_on.sh WORK_FOLDER}

# Cycles from the write to the burst's first valid sample at the lanes, as the
# Piedmont-RFPWM interface (Concurrent requests) gives them for release 4.0
least_allowed=10

fail() {
  echo "lut_tx_on: FAIL $*"
  exit 1
}

# Run the banked LUT check, whose iq_tx_on sweep measures the margin
echo "lut_tx_on: running the banked LUT check in $work"
bash tests/lut_banks/check_lut_banks.sh "$work" \
  | grep --line-buffered -E "^lut_banks: (building|simulating|iq_tx_on|a written commit|PASS|FAIL)"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the banked LUT check failed"

# Judge the least margin of the written commits
line=$(grep -E "^lut_banks: a written commit's first valid sample reached the lanes -?[0-9]+ and was read -?[0-9]+ cycles" "$work/run.log")
[ -n "$line" ] || fail "no margin in $work/run.log"
margin=$(echo "$line" | sed -E 's/.* reached the lanes (-?[0-9]+) and was read.*/\1/')
read_margin=$(echo "$line" | sed -E 's/.* and was read (-?[0-9]+) cycles.*/\1/')
offsets=$(grep -cE "^lut_banks: iq_tx_on offset [0-9]+ PASS, word 0x[0-9a-f]+ written" "$work/run.log")
[ "$offsets" -gt 0 ] || fail "no commit was written in the iq_tx_on sweep"
[ "$margin" -ge "$least_allowed" ] \
  || fail "the first valid sample reached the lanes $margin cycles after the write, at least $least_allowed expected ($offsets written commits, first read $read_margin cycles after the write)"
echo "lut_tx_on: PASS the first valid sample reached the lanes $margin cycles after the write at least, in $offsets written commits"
