#!/usr/bin/env bash
# Bus reset check against a write that hresetn corrupts

set -uo pipefail
work=${1:?usage: check_reset_write_bad.sh WORK_FOLDER}
patch_file=tests/faults/fcw_bus_reset.patch
copy=$work/copy
log=$work/check.log

fail() {
  echo "reset_write-bad: FAIL $*"
  exit 1
}

# Plant the fault in a copy of the project, without its build folder
rm -rf "$work"
mkdir -p "$copy"
echo "reset_write-bad: planting $patch_file in $copy"
rsync -a --exclude /build --exclude /.git ./ "$copy/" || fail "cannot copy the project"
(cd "$copy" && patch -p1 --quiet < "$OLDPWD/$patch_file") || fail "$patch_file does not apply"

# The check must fail and show a corrupt NCO_FCW and nothing else
(cd "$copy" && make --no-print-directory check-reset-write) > "$log" 2>&1
status=$?
grep -E "^reset_write: .* FAIL|^reset_write: FAIL" "$log"
corrupt=$(grep -cE "^reset_write: NCO_FCW offset [0-9]+ FAIL, .*, write corrupt 0x[0-9a-f]{8}$" "$log")
wrong=$(grep -cE "^reset_write: [A-Z_]+ offset [0-9]+ FAIL, " "$log")
[ "$status" -ne 0 ] || fail "the check passed, see $log"
[ "$corrupt" -gt 0 ] || fail "the check failed without showing a corrupt NCO_FCW, see $log"
[ "$wrong" -eq "$corrupt" ] || fail "the check failed at $((wrong - corrupt)) offsets other than the corrupt writes, see $log"
echo "reset_write-bad: PASS the check failed at each corrupt NCO_FCW write ($corrupt)"
