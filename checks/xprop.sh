#!/bin/bash
set -euo pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/xprop}
clock_gate=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# The clock gate cell is taken from the platform's model, read as a library
# so that only the cells the RTL instantiates are elaborated.
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "$checks/xprop_tb.sv" "$rtl"/*.sv "$root"/tb/models/*.sv \
    -l "$clock_gate" > "$work/compile.log" 2>&1 || {
    grep -v sorry "$work/compile.log" | tail -20
    echo "XPROP FAIL: the RTL does not compile"
    exit 1
}
if grep 'warning: Port .* expects' "$work/compile.log"; then
    echo "XPROP FAIL: the bench's ports differ in width from the RTL's"
    exit 1
fi
vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1 || true
grep -v 'finish called' "$work/xprop.log"
if ! grep -q '^XPROP PASS' "$work/xprop.log"; then
    grep -q '^XPROP FAIL' "$work/xprop.log" || echo "XPROP FAIL: the simulation gave no verdict"
    exit 1
fi
