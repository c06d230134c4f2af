#!/bin/bash
# Runs the project's own layout rule decks (signoff/decks/*.drc) over the whole
# of a GDS, not sampled windows, and summarises them (checks/layout_rules.py).
#   checks/layout_rules.sh GDS TOP_CELL OUT_DIR
set -u
gds=$1; top=$2; out=$3
python=${PYTHON_EXE:-python3}
rm -rf "$out"; mkdir -p "$out"
[ -f "$gds" ] || { echo "RULES FAIL: no GDS $gds"; exit 1; }
reports=()
for deck in signoff/decks/*.drc; do
    name=$(basename "$deck" .drc)
    klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd top_cell="$top" \
        -rd report="$(realpath "$out")/$name.lyrdb" -rd threads="${RULES_THREADS:-4}" \
        > "$out/$name.log" 2>&1 || { echo "RULES FAIL: $deck stopped (see $out/$name.log)"; exit 1; }
    grep -q -i "^ERROR" "$out/$name.log" && { echo "RULES FAIL: $deck reported an error (see $out/$name.log)"; exit 1; }
    [ -f "$out/$name.lyrdb" ] || { echo "RULES FAIL: $deck wrote no report"; exit 1; }
    reports+=("$out/$name.lyrdb")
done
[ ${#reports[@]} -gt 0 ] || { echo "RULES FAIL: no deck in signoff/decks"; exit 1; }
"$python" checks/layout_rules.py "$gds" "${reports[@]}" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
