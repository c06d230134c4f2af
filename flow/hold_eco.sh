#!/bin/bash
# Usage: flow/hold_eco.sh INPUT.odb OUT_STEM WORK THREADS
set -euo pipefail
# The raised setup floor of the data-path fix's test never reaches the stage.
unset HOLD_TEST_SETUP_FLOOR
input=$1
out=$2
work=$3
threads=$4
aim=10
# Sign-off accepts 6 ps, but this stage's timing has read up to 0.7 ps above
# sign-off's, so a miss is counted under 7 ps.
miss=7
# The held method routes the edited nets alone, with every other net held as
# special wires.
method=${HOLD_METHOD:-incremental}
openroad_run() {
    openroad -no_init -no_splash -threads "$threads" -exit "$@"
}

measure() {  # measure DB TAG: four sessions at once
    local db=$1 tag=$2 pids=() mode corner sdc
    for mode in func shift; do
        sdc=$SDC_FILE
        [ $mode = shift ] && sdc=$SHIFT_SDC_FILE
        for corner in SS FF; do
            ODB=$db SPEF=${db%.odb}.spef CORNER=$corner MODE=$mode SDC=$sdc OUT=$work/${tag}_${mode}_${corner}.txt \
                openroad -no_init -no_splash -threads 1 -exit flow/hold_table.tcl \
                > $work/${tag}_${mode}_${corner}.log 2>&1 &
            pids+=($!)
        done
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "HOLD ECO: a timing session of $tag failed"; exit 1; }
    done
    for mode in func shift; do
        for corner in SS FF; do
            grep '^HOLD ' $work/${tag}_${mode}_${corner}.log | sed "s/^/HOLD ECO $tag: /"
            grep -q "^HOLD $mode $corner worst setup" $work/${tag}_${mode}_${corner}.log \
                || { echo "HOLD ECO: no figures in ${tag}_${mode}_${corner}.log"; exit 1; }
        done
    done
}

# A held net that a marker names is kept routed in the next held route, and
# a kept net named again is routed afresh.
take_nets() {  # take_nets LIST ROUND_WORK
    local name
    while read -r name; do
        [ -n "$name" ] || continue
        if grep -qxF "$name" $2/kept.txt; then
            echo "$name" >> $2/released.txt
        else
            echo "$name" >> $2/kept.txt
        fi
    done < <(cat "$1"; echo)
}

mkdir -p "$work"
rm -f "$out".odb "$out".def "$out".v "$out".spef "$out"_no_room.txt

# SETUP MARGIN
# Func, then shift on its result. Where a cell was swapped, the result is the
# stage's input.
vt=$work/vt
rm -rf "$vt"
mkdir -p "$vt"
cp "${input%.odb}.spef" $vt/result.spef
VT_IN=$input VT_SPEF=$vt/result.spef VT_OUT=$vt/func MODE=func SDC=$SDC_FILE \
    openroad_run flow/setup_vt.tcl > $vt/func.log 2>&1 \
    && VT_IN=$vt/func.odb VT_SPEF=$vt/result.spef VT_OUT=$vt/result VT_FINAL=1 MODE=shift SDC=$SHIFT_SDC_FILE \
    openroad_run flow/setup_vt.tcl > $vt/shift.log 2>&1 \
    || { echo "HOLD ECO: setup margin step failed, see $vt"; exit 1; }
grep -h '^HOLD ECO vt' $vt/func.log $vt/shift.log
for mode in func shift; do
    grep -q 'cells swapped$' $vt/$mode.log || { echo "HOLD ECO: no setup margin figures in $vt/$mode.log"; exit 1; }
done
if ! grep -q ', 0 cells swapped$' $vt/func.log || ! grep -q ', 0 cells swapped$' $vt/shift.log; then
    input=$vt/result.odb
fi
measure "$input" before
db=$input
: > $work/edited_all.txt
: > $work/refused_all.txt
# ROUNDS
for round in 1 2; do
    rw=$work/round$round
    rm -rf "$rw"
    mkdir -p "$rw"
        for step in func shift route; do
        # A round that places no cell routes nothing, and the round before it,
        # or the input in the first round, stands as its result.
        if [ $step = route ] && ! grep -q . $rw/func_cells.txt $rw/shift_cells.txt; then
            echo "HOLD ECO round $round: no delay cell to place"
            break
        fi
        echo "HOLD ECO round $round $step"
        HOLD_STEP=$step HOLD_METHOD=$method HOLD_IN=$db HOLD_OUT=$rw/result HOLD_WORK=$rw \
            openroad_run flow/hold_eco.tcl > $rw/$step.log 2>&1 \
            || { tail -5 $rw/$step.log; echo "HOLD ECO: round $round $step failed, see $rw/$step.log"; exit 1; }
        grep '^HOLD ECO' $rw/$step.log | grep -v ' placed \| refused ' || true
    done
    # HELD ROUTE AND RULE CHECK
    # A marker between a routed and a held wire becomes a place to avoid in
    # the next try; one at a place already avoided keeps its held nets routed
    # (flow/hold_avoid.py).
    if [ "$method" = held ] && [ -s $rw/edited_nets.txt ]; then
        : > $rw/kept.txt
        : > $rw/released.txt
        : > $rw/avoid.txt
        for try in 1 2 3 4 5 6 7 8 9 10; do
            echo "HOLD ECO round $round held route, try $try"
            sort -u $rw/edited_nets.txt $rw/kept.txt > $rw/routed_nets.txt
            rm -f $rw/held_markers.txt
            if ! HELD_DEF=$rw/placed.def HELD_NETS=$rw/edited_nets.txt HELD_KEEP=$rw/kept.txt HELD_RELEASE=$rw/released.txt \
                HELD_AVOID=$rw/avoid.txt HELD_OUT=$rw/held.def openroad_run flow/hold_held_route.tcl > $rw/held_$try.log 2>&1; then
                grep '^HOLD ECO' $rw/held_$try.log || true
                if [ -s $rw/held_markers.txt ] && [ $try -lt 10 ]; then
                    python3 flow/hold_avoid.py $rw/held_markers.txt $rw/avoid.txt $rw/edited_nets.txt $rw/take.txt \
                        || { echo "HOLD ECO: round $round held route try $try repeats the one before, see $rw/held_$try.log"; exit 1; }
                    take_nets $rw/take.txt $rw
                    continue
                fi
                tail -5 $rw/held_$try.log
                echo "HOLD ECO: round $round held route failed, see $rw/held_$try.log"
                exit 1
            fi
            python3 flow/def_splice.py $rw/placed.def $rw/held.def $rw/routed_nets.txt $rw/spliced.def >> $rw/held_$try.log 2>&1 \
                || { tail -5 $rw/held_$try.log; echo "HOLD ECO: round $round splice failed, see $rw/held_$try.log"; exit 1; }
            grep '^HOLD ECO\|^def_splice' $rw/held_$try.log || true
            rm -f $rw/keep_next.txt $rw/markers_next.txt
            HOLD_STEP=finish HOLD_METHOD=$method HOLD_IN=$db HOLD_OUT=$rw/result HOLD_WORK=$rw \
                openroad_run flow/hold_eco.tcl > $rw/finish_$try.log 2>&1 \
                || { tail -5 $rw/finish_$try.log; echo "HOLD ECO: round $round finish failed, see $rw/finish_$try.log"; exit 1; }
            grep '^HOLD ECO' $rw/finish_$try.log || true
            [ -f $rw/keep_next.txt ] || { echo "HOLD ECO: round $round finish wrote no list of nets to keep"; exit 1; }
            if [ ! -s $rw/keep_next.txt ]; then
                [ -f $rw/result.spef ] || { echo "HOLD ECO: round $round finish wrote no results"; exit 1; }
                break
            fi
            if [ $try -eq 10 ]; then
                echo "HOLD ECO: round $round rule markers left after $try held routes, see $rw/finish_$try.log"
                exit 1
            fi
            python3 flow/hold_avoid.py $rw/markers_next.txt $rw/avoid.txt $rw/edited_nets.txt $rw/take.txt \
                || { echo "HOLD ECO: round $round try $try repeats the one before, see $rw/finish_$try.log"; exit 1; }
            take_nets $rw/take.txt $rw
        done
        # The kept nets count as rerouted in the comparisons below.
        cp $rw/routed_nets.txt $rw/edited_nets.txt
    fi
    cat $rw/func_refused.txt $rw/shift_refused.txt >> $work/refused_all.txt
    last=0
    if ! grep -q . $rw/func_cells.txt $rw/shift_cells.txt; then
        last=1
        if [ $round -eq 1 ]; then
            for suffix in odb def v spef; do
                cp "${input%.odb}.$suffix" $rw/result.$suffix
            done
            measure $rw/result.odb round$round
        else
            round=$((round - 1))
            rw=$work/round$round
        fi
    else
        cat $rw/edited_nets.txt >> $work/edited_all.txt
        python3 flow/def_nets.py "${db%.odb}.def" $rw/result.def $rw/edited_nets.txt | sed "s/^/HOLD ECO round $round DEF: /"
        measure $rw/result.odb round$round
        db=$rw/result.odb
    fi
    # Negative hold or setup, or a slew or capacitance violation that the
    # input did not have, stops the stage (flow/hold_verdict.sh).
    flow/hold_verdict.sh round $work $round
    [ $last -eq 1 ] && break
    # A second round only where the first left a miss.
    left=$(awk -v aim=$aim '!/^#/ && $3 < aim' $work/round${round}_func_FF.txt $work/round${round}_shift_FF.txt | wc -l)
    missed=$(awk -v miss=$miss '!/^#/ && $3 < miss' $work/round${round}_func_FF.txt $work/round${round}_shift_FF.txt | wc -l)
    echo "HOLD ECO round $round: $left endpoint figures under $aim ps at FF, $missed under $miss ps"
    [ "$missed" -eq 0 ] && break
done

# MISSES
# A miss with room for a cell stops the stage. A miss without room is written
# down with both slacks, and the stage goes on.
flow/hold_verdict.sh misses $work $round $miss $work/refused_all.txt "${out}_no_room.txt"
python3 flow/def_nets.py "${input%.odb}.def" $rw/result.def <(sort -u $work/edited_all.txt) | sed 's/^/HOLD ECO stage DEF: /'
for suffix in odb def v spef; do
    cp $rw/result.$suffix "$out".$suffix.new
done
for suffix in odb def v; do
    mv "$out".$suffix.new "$out".$suffix
done
mv "$out".spef.new "$out".spef
echo "HOLD ECO done after $round round(s), $(grep -vc '^#' "${out}_no_room.txt") endpoints without room"
