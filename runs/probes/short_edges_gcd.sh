#!/bin/bash
# Routes the flow scripts' stock ASAP7 test design (gcd) twice, with the kit's technology LEF and
# with the flow's (flow/tech_lef.py), and runs the project's own layout rule decks over each GDS
# (checks/layout_rules.sh). Run from the checkout; the work goes to WORK (default /var/cache/gcd_probe).
# Usage: runs/probes/short_edges_gcd.sh [WORK]
set -u
work=${1:-/var/cache/gcd_probe}
root=$(pwd)
mkdir -p "$work/flow_lef"
python3 flow/tech_lef.py "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" "$work/flow_lef/tech.lef"
for lef in kit flow; do
    extra=()
    [ "$lef" = flow ] && extra=(TECH_LEF="$work/flow_lef/tech.lef")
    (cd "$FLOW_HOME" && make DESIGN_CONFIG=./designs/asap7/gcd/config.mk WORK_HOME="$work/$lef" NUM_CORES=4 \
        "${extra[@]}" > "$work/$lef.log" 2>&1) || { echo "gcd with the $lef LEF: flow failed"; exit 1; }
    echo "== gcd with the $lef LEF: router markers after the last iteration:" \
        "$(grep -h 'Number of violations' "$work/$lef/logs/asap7/gcd/base/5_2_route.log" | tail -1)"
    (cd "$root" && checks/layout_rules.sh "$work/$lef/results/asap7/gcd/base/6_final.gds" gcd "$work/$lef/rules") | grep -v " 0 markers"
done
