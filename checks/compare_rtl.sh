#!/bin/bash
# Usage: checks/compare_rtl.sh BASE_COMMIT RTL WORK
set -euo pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$checks")
base=$1
rtl=$(cd "$2" && pwd)
work=$3
rm -rf "$work"
mkdir -p "$work/base" "$work/new"

# BASE RTL
git -C "$root" archive "$base" rtl | tar -x -C "$work/base"

# PROBES
# Clock ports are left out: the bench drives them, and a mid-cycle sample of another
# domain's clock only adds lines.
ports=$(python3 - "$rtl/rate_transcoder.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text[text.index(') (') + 3:]
head = head[:head.index(');')]
names = re.findall(r'(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)', head)
print(','.join(n for n in names if not re.fullmatch(r'core_clk|hclk|rx_fclk\d', n)))
PY
)
cat > "$work/bind.sv" <<BIND
module compare_bind;
endmodule
bind rate_transcoder compare_ports_probe #(.WIDTH(\$bits({$ports}))) u_compare_ports (.clk(core_clk), .ports({$ports}));
bind staging compare_taken_probe u_compare_taken (.clk(clk), .sb_valid(sb_valid), .sb_ready(sb_ready));
BIND

# BUILDS
sources=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
tests=$(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('$root/design.json'))['bench']['plusargs']))")
for side in base new; do
    folder=$([ $side = base ] && echo "$work/base/rtl" || echo "$rtl")
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/$side/obj" --top-module rate_transcoder_tb -o bench \
      --x-initial unique --x-assign unique -O1 "$checks/icg_model.sv" $(for f in $sources; do echo "$folder/$f"; done) \
      "$root"/tb/rate_transcoder_model.sv "$root"/tb/models/*.sv "$root"/tb/ahb_master.sv "$root"/tb/ahb_wait_slave.sv \
      "$root"/tb/rate_transcoder_tb.sv "$checks/compare_probe.sv" "$work/bind.sv" \
      > "$work/$side/build.log" 2>&1 || { tail -20 "$work/$side/build.log"; echo "COMPARE FAIL: $side does not build"; exit 1; }
done

# RUNS
# Both sides start from all zeros and from all ones, so that the base's extra
# registers draw no random start values that the bench's stimulus would then miss.
status=0
for test in $tests; do
    for start in 0 1; do
        for side in base new; do
            "$work/$side/obj/bench" +verilator+seed+1 +verilator+rand+reset+$start +test=$test +period_ns=0.941 \
                > "$work/$side/$test.$start.log" 2>&1 || true
            grep '^TRACE' "$work/$side/$test.$start.log" > "$work/$side/$test.$start.trace" || true
        done
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/new/$test.$start.log" | tail -1 || true)
        cycles=$(tail -1 "$work/new/$test.$start.trace" | cut -d' ' -f2)
        taken=$(grep -c ' taken ' "$work/new/$test.$start.trace" || true)
        if [ ! -s "$work/base/$test.$start.trace" ]; then
            echo "COMPARE FAIL: $test from $start: no trace"; status=1
        elif cmp -s "$work/base/$test.$start.trace" "$work/new/$test.$start.trace"; then
            echo "same  $test from $start: ${cycles:-0} cycles, $taken superblocks taken, new RTL ${verdict:-no verdict}"
        else
            first=$(diff "$work/base/$test.$start.trace" "$work/new/$test.$start.trace" | grep -m1 '^[<>]' || true)
            echo "DIFF  $test from $start: first difference $first"; status=1
        fi
    done
done
[ $status = 0 ] && echo "COMPARE PASS: ports and taken superblocks equal to $base in every core cycle" \
    || echo "COMPARE FAIL"
exit $status
