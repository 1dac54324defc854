#!/usr/bin/env bash
# Two-state build with a SAIF dump

set -euo pipefail
folder=$1
top=$2
list=$3
threads=${THREADS:-4}

# The executable is $folder/V$top; net names keep their underscores for the power tool
exec poppy verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -j "$threads" --build-jobs "$threads" \
  -Mdir "$folder" --top-module "$top" -f "$list"
