#!/usr/bin/env bash
# Bus response check on the frozen RTL, before the mend

set -uo pipefail
work=${1:?usage: check_bus_reset_bad.sh WORK_FOLDER}
log=$work/check.log

fail() {
  echo "bus_reset-bad: FAIL $*"
  exit 1
}

# Run the check on rtl/, which holds HREADYOUT low in a wait state until the slave's own reset acts
rm -rf "$work"
mkdir -p "$work"
echo "bus_reset-bad: checking the frozen RTL in rtl/, log $log"
bash tests/bus_reset/check_bus_reset.sh "$work/check" rtl > "$log" 2>&1
status=$?
grep -E "FAIL" "$log"

# Sort the failing lines: cases with a wrong response alone, seeds that failed by them, and the verdict
case_fail="^bus_reset: (power-up|[A-Za-z_]+ (write|read) edge [0-9]+) FAIL, "
response="HREADYOUT [01] HRESP [01] at the edge at [0-9]+\.[0-9]+ ns, [0-9]+ of 16 edges with hresetn low wrong \(HREADYOUT 0 at [0-9]+, HRESP 1 at [0-9]+\)$"
seed_fail="^bus_reset: FAIL seed [0-9]+, [0-9]+ of [0-9]+ cases failed, 0 other failures$"
verdict="^bus_reset: FAIL [0-9]+ of [0-9]+ seeds failed$"
failed=$(grep -cE "$case_fail" "$log")
expected=$(grep -cE "$case_fail$response" "$log")
not_ready=$(grep -E "$case_fail$response" "$log" | grep -cv "(HREADYOUT 0 at 0,")
seeds=$(grep -cE "^bus_reset: seed [0-9]+, log " "$log")
seed_lines=$(grep -cE "$seed_fail" "$log")
other=$(grep -E "FAIL" "$log" | grep -cvE "$case_fail$response|$seed_fail|$verdict")

# The check must fail in every seed, with HREADYOUT 0 shown and nothing else
[ "$status" -ne 0 ] || fail "the check passed, see $log"
grep -qE "$verdict" "$log" || fail "the check ended without its verdict, see $log"
[ "$other" -eq 0 ] || fail "the check failed in $other other ways, see $log"
[ "$seeds" -gt 0 ] && [ "$seed_lines" -eq "$seeds" ] || fail "$seed_lines of $seeds seeds failed by the response alone, see $log"
[ "$not_ready" -gt 0 ] || fail "no case showed HREADYOUT 0 while hresetn was low, see $log"
[ "$expected" -eq "$failed" ] || fail "the check failed at $((failed - expected)) cases for other reasons, see $log"
echo "bus_reset-bad: PASS the check failed in $seeds seeds at $failed cases, by the response alone, $not_ready of them with HREADYOUT 0 while hresetn was low"
