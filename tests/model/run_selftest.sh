#!/bin/sh
# Reference model self-test

set -eu

# MODEL and BUILD may name another model file and build folder
root=$(cd "$(dirname "$0")/../.." && pwd)
model=${MODEL:-$root/model/piedmont_model.sv}
build=${BUILD:-$root/build/model_selftest}

# build the harness
echo "model self-test: building $model"
mkdir -p "$build"
verilator --binary --timing -j 2 -Mdir "$build/obj" --top-module model_selftest \
    "$model" "$root/tests/model/model_selftest.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "model self-test: build failed"
    exit 1
}

# run it and judge the summary line
echo "model self-test: running"
status=0
"$build/obj/Vmodel_selftest" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "model self-test: harness ended without a summary (exit $status)"
    exit 1
fi
case "$summary" in
    *" passed, 0 failed")
        [ "${summary%% *}" -gt 0 ] || { echo "model self-test: nothing ran"; exit 1; }
        echo "model self-test: passed"
        ;;
    *)
        echo "model self-test: failed"
        exit 1
        ;;
esac
