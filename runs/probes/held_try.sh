#!/bin/bash
# One held route of the timing ECO stage and its finish step, outside the
# stage, on a copy of a round's work folder (placed.def, edited_nets.txt,
# changed_cells.txt, length_before.txt and, where given, kept.txt and
# avoid.txt); the router's DEF is written even where it left markers, so that
# the finish step's rule check judges them (runs/41_hold_avoid.rst).
#   runs/probes/held_try.sh WORK BUILD THREADS
# Run from the project's root with the Makefile's LEF_FILES, LIB_FILES,
# PLATFORM_DIR, SDC_FILE and SHIFT_SDC_FILE in the environment.
set -u
rw=$1; build=$2; threads=$3
touch $rw/kept.txt $rw/released.txt $rw/avoid.txt
sort -u $rw/edited_nets.txt $rw/kept.txt | sed '/^$/d' > $rw/routed_nets.txt
sed 's/^if {\$counted > 0 || \[llength \$open\] > 0} {$/if {![llength $open]} { write_def $env(HELD_OUT) }\n&/' \
    flow/hold_held_route.tcl > $rw/held_route_always.tcl
HELD_DEF=$rw/placed.def HELD_NETS=$rw/edited_nets.txt HELD_KEEP=$rw/kept.txt HELD_RELEASE=$rw/released.txt \
    HELD_AVOID=$rw/avoid.txt HELD_OUT=$rw/held.def \
    openroad -no_init -no_splash -threads $threads -exit $rw/held_route_always.tcl > $rw/held.log 2>&1
grep '^HOLD ECO' $rw/held.log
python3 flow/def_splice.py $rw/placed.def $rw/held.def $rw/routed_nets.txt $rw/spliced.def >> $rw/held.log 2>&1 \
    || { echo "splice failed, see $rw/held.log"; exit 1; }
HOLD_STEP=finish HOLD_METHOD=held HOLD_IN=$build/6_eco.odb HOLD_OUT=$rw/result HOLD_WORK=$rw \
    openroad -no_init -no_splash -threads $threads -exit flow/hold_eco.tcl > $rw/finish.log 2>&1
grep '^HOLD ECO' $rw/finish.log
