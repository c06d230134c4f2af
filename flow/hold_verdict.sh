#!/bin/bash
# Usage: flow/hold_verdict.sh round WORK ROUND | misses WORK ROUND MISS REFUSED NO_ROOM
set -euo pipefail
verdict=$1
work=$2
round=$3

case $verdict in
round)
    logs=()
    for mode in func shift; do
        for corner in SS FF; do
            log=$work/round${round}_${mode}_${corner}.log
            grep -q "^HOLD $mode $corner worst setup .* ps, worst hold .* ps$" "$log" \
                || { echo "HOLD ECO: no slack figures in $log"; exit 1; }
            logs+=("$log")
        done
    done
    # HOLD MODE CORNER worst setup S ps, worst hold H ps
    if grep -h '^HOLD .* worst setup' "${logs[@]}" | awk '{ if ($6 + 0 < 0 || $10 + 0 < 0) bad = 1 } END { exit !bad }'; then
        grep -h '^HOLD .* worst setup' "${logs[@]}"
        echo "HOLD ECO: negative slack after round $round"
        exit 1
    fi
    # A slew or capacitance violation that the input did not have stops the
    # stage.
    for mode in func shift; do
        for corner in SS FF; do
            was=$(grep -h "^HOLD $mode $corner slew violations" $work/before_${mode}_${corner}.log || true)
            now=$(grep -h "^HOLD $mode $corner slew violations" $work/round${round}_${mode}_${corner}.log || true)
            [ -n "$was" ] || { echo "HOLD ECO: no slew figures for the input, $mode at $corner"; exit 1; }
            [ -n "$now" ] || { echo "HOLD ECO: no slew figures for round $round, $mode at $corner"; exit 1; }
            if [ "$was" != "$now" ]; then
                echo "HOLD ECO: electrical checks changed after round $round, $mode at $corner: '$was' before, '$now' after"
                exit 1
            fi
        done
    done
    ;;
misses)
    miss=$4
    refused=$5
    no_room=$6
    tables=($work/round${round}_func_FF.txt $work/round${round}_shift_FF.txt)
    for table in "${tables[@]}"; do
        head -1 "$table" | grep -q '^# endpoint class hold_slack_ps' || { echo "HOLD ECO: $table is no endpoint table"; exit 1; }
        # Every line past the heading is NAME CLASS SLACK.
        if awk 'NR > 1 && !(NF == 3 && $3 ~ /^-?[0-9]+(\.[0-9]+)?$/)' "$table" | grep -q .; then
            echo "HOLD ECO: unreadable line in $table: $(awk 'NR > 1 && !(NF == 3 && $3 ~ /^-?[0-9]+(\.[0-9]+)?$/)' "$table" | head -1)"
            exit 1
        fi
    done
    # A miss that REFUSED lists had no room for a delay cell and is only
    # written to NO_ROOM. Any other miss had room and fails.
    misses=$(awk -v miss=$miss '!/^#/ && $3 < miss {print $1}' "${tables[@]}" | sort -u)
    {
        echo "# endpoint class hold_FF_ps func_setup_SS_ps reason: endpoints left under $miss ps at FF without room for a delay cell, written by flow/hold_verdict.sh"
        for name in $misses; do
            grep -F "$name " "$refused" | head -1 || true
        done
    } > "$no_room"
    with_room=0
    for name in $misses; do
        grep -q -F "$name " "$refused" || { echo "HOLD ECO: $name stays under $miss ps at FF and had room"; with_room=1; }
    done
    [ $with_room -eq 0 ] || exit 1
    echo "HOLD ECO misses after round $round: $(echo $misses | wc -w) under $miss ps at FF, $(grep -vc '^#' "$no_room") without room"
    ;;
*)
    echo "usage: flow/hold_verdict.sh round WORK ROUND | misses WORK ROUND MISS REFUSED NO_ROOM"
    exit 2
    ;;
esac
