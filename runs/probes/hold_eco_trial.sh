#!/bin/bash
# TRIAL OF THE TIMING ECO'S ROUTE (record 28)
# Usage: runs/probes/hold_eco_trial.sh TRIAL_DIR, from the project's root, with
# the flow's variables exported (LIB_FILES, FAST_LIB_FILES, LEF_FILES,
# SDC_FILE, PLATFORM_DIR) and build/flow/6_eco.odb, .spef and .def built.
# 1. hold_eco_trial.tcl: 100 delay cells, incremental global and detailed
#    route, DRT-1231 nets released at most twice.
# 2. the held-net route (flow/hold_held_route.tcl) of the same placement,
#    spliced into its DEF (flow/def_splice.py).
# Each result is compared with the signed-off DEF by flow/def_nets.py.
set -u
dir=$1
mkdir -p "$dir"
export TRIAL=$dir N=100
/usr/bin/time -v openroad -no_init -no_splash -threads 14 -exit runs/probes/hold_eco_trial.tcl > "$dir/trial.log" 2>&1
echo "incremental rc=$?" | tee -a "$dir/trial.log"
if [ -f "$dir/trial.def" ]; then
    python3 flow/def_nets.py build/flow/6_eco.def "$dir/trial.def" "$dir/edited_nets.txt" > "$dir/def_nets_incremental.txt" 2>&1
    echo "def rc=$?" >> "$dir/def_nets_incremental.txt"
fi
HELD_DEF=$dir/placed.def HELD_NETS=$dir/edited_placed.txt HELD_OUT=$dir/held.def \
    /usr/bin/time -v openroad -no_init -no_splash -threads 14 -exit flow/hold_held_route.tcl > "$dir/held.log" 2>&1
echo "held rc=$?" | tee -a "$dir/held.log"
python3 flow/def_splice.py "$dir/placed.def" "$dir/held.def" "$dir/edited_placed.txt" "$dir/spliced.def" >> "$dir/held.log" 2>&1
python3 flow/def_nets.py build/flow/6_eco.def "$dir/spliced.def" "$dir/edited_placed.txt" > "$dir/def_nets_held.txt" 2>&1
echo "def rc=$?" >> "$dir/def_nets_held.txt"
