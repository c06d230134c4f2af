#!/bin/bash
# Usage: checks/buffer_assertion.sh RTL WORK
set -euo pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
rtl=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -j 4 --Mdir "$work/obj" --top-module buffer_assertion_tb -o bench "$checks/icg_model.sv" "$root"/tb/models/*.sv \
  "$rtl"/*.sv "$checks/buffer_assertion_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "ASSERTION FAIL: no build"; exit 1; }
"$work/obj/bench" > "$work/run.log" 2>&1 || true

if grep -q "Assertion failed.*superblock taken while a read holds" "$work/run.log"; then
    grep -m1 "Assertion failed" "$work/run.log"
    echo "ASSERTION FAIL: a superblock was lost"
    exit 1
fi
grep -q "^RUN END" "$work/run.log" || { tail -5 "$work/run.log"; echo "ASSERTION FAIL: run did not end"; exit 1; }
grep "^RUN END" "$work/run.log"
echo "ASSERTION PASS: the write buffer lost no superblock"
