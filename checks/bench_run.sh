#!/bin/bash
set -euo pipefail

# Builds the testbench against an RTL folder and runs one test.
checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
rtl=$1
test=$2
work=$3
mkdir -p "$work"

sources=$(python3 -c "import json, os; print(' '.join(os.path.basename(f) for f in json.load(open('$root/design.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module rate_transcoder_tb -o bench \
  --x-initial unique --x-assign unique -O1 "$checks/icg_model.sv" $(for f in $sources; do echo "$rtl/$f"; done) \
  "$root"/tb/rate_transcoder_model.sv "$root"/tb/models/*.sv "$root"/tb/ahb_master.sv "$root"/tb/ahb_wait_slave.sv \
  "$root"/tb/rate_transcoder_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "BENCH FAIL: no build"; exit 1; }
"$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=0.941 > "$work/$test.log" 2>&1 || true
grep -E "^BENCH (PASS|FAIL)" "$work/$test.log" || echo "BENCH FAIL: no verdict"
grep -q '^BENCH PASS' "$work/$test.log"
