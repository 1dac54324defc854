#!/usr/bin/env bash
# Four-state simulation of a file list

set -euo pipefail
list=$1
top=$2
shift 2
threads=${THREADS:-4}

# Registers start unknown, and the cells' timing paths and checks stay off
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
