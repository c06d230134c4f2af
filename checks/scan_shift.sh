#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: checks/scan_shift.sh DATABASE CHAIN_TABLE WORK_DIRECTORY"
    exit 1
fi
database=$1
table=$2
work=$3
checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for input in "$database" "$table"; do
    if [ ! -s "$input" ]; then
        echo "SCAN SHIFT FAIL: $input is missing"
        exit 1
    fi
done
mkdir -p "$work"

# NETLIST
ODB=$database NETLIST=$work/netlist.v \
    openroad -no_init -no_splash -threads 4 -exit "$checks/scan_shift.tcl" > "$work/netlist.log" 2>&1 || {
    tail -5 "$work/netlist.log"
    echo "SCAN SHIFT FAIL: no netlist from $database"
    exit 1
}

# CELL MODELS
# Cells come from the slow Liberty of each flavour. Its flops are plain
# nonblocking registers, so a zero-delay clock tree cannot race the data.
libraries=()
for flavour in L R SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libraries+=("$(ls "$library"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib* | head -1)")
    done
done
yosys -q -l "$work/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $work/cells.v" || {
    echo "SCAN SHIFT FAIL: no cell models from the Liberty files"
    exit 1
}

# read_liberty leaves the clock gates out, so they get a latch model here.
for cell in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "${libraries[@]}" | sed 's/.*(\s*//' | sort -u); do
    cat <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$work/clock_gates.v"

# CHAIN LIST
# Each SDFH stage passes its QN on, so a chain of odd length inverts.
awk '!/^#/ && NF >= 3 { print $1, $3, $3 % 2, $2 }' "$table" > "$work/chains.txt"
chains=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$work/netlist.v")
if [ -z "$chains" ]; then
    echo "SCAN SHIFT FAIL: the netlist has no scan_in bus"
    exit 1
fi
chains=$((chains + 1))

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains \
    "$checks/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_64x21.sv" > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "SCAN SHIFT FAIL: the netlist does not compile"
    exit 1
}
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/scan_shift.log" 2>&1 || true
grep -v 'finish called' "$work/scan_shift.log"
if ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
    grep -q '^SCAN SHIFT FAIL' "$work/scan_shift.log" || echo "SCAN SHIFT FAIL: the simulation gave no verdict"
    exit 1
fi
