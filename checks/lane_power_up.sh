#!/bin/bash
# Usage: checks/lane_power_up.sh RTL WORK [PLUSARG...]
set -euo pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
rtl=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -j 4 --Mdir "$work/obj" --top-module lane_power_up_tb -o bench --x-initial unique -O1 \
  "$checks/icg_model.sv" "$root"/tb/models/*.sv "$rtl"/*.sv "$root/tb/ahb_master.sv" \
  "$root/tb/lane_power_up_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "POWER-UP FAIL: no build"; exit 1; }
"$work/obj/bench" "${@:3}" > "$work/run.log" 2>&1 || true

grep -E "^(STOPPED|STARTED)" "$work/run.log" || true
if grep -q "ERROR " "$work/run.log"; then
    grep "ERROR " "$work/run.log" | head -8
    echo "POWER-UP FAIL: $(grep -m1 "ERROR " "$work/run.log" | sed 's/.*ERROR //')"
    exit 1
fi
grep -q "^RUN END" "$work/run.log" || { tail -5 "$work/run.log"; echo "POWER-UP FAIL: run did not end"; exit 1; }
grep "^RUN END" "$work/run.log"
echo "POWER-UP PASS: stopped lanes stayed empty through the core reset and started through the handshake"
