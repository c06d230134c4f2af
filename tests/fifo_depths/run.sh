#!/bin/bash
# Usage: tests/fifo_depths/run.sh [PLUSARGS...]   (WORK selects the build folder)
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/fifo_depths}
mkdir -p "$work"

# The clock gate cell gets a latch model here, so that no kit file is needed.
cat > "$work/clock_gate_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

sources=(
    "$work/clock_gate_cell.sv"
    "$root/rtl/sync_cell.sv"
    "$root/rtl/clock_gate.sv"
    "$root/rtl/rx_capture.sv"
    "$root/rtl/rx_fifo.sv"
    "$root/rtl/rx_lane.sv"
    "$here/rx_lane_tb.sv"
)

status=0
for depth in 6 7 8 9 10; do
    build=$work/depth_$depth

    # BUILD
    if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            --top-module rx_lane_tb -GFIFO_DEPTH=$depth --Mdir "$build" -o rx_lane_tb \
            "${sources[@]}" > "$work/build_$depth.log" 2>&1; then
        tail -20 "$work/build_$depth.log"
        echo "FIFO DEPTH $depth FAIL: the bench does not build"
        status=1
        continue
    fi

    # RUN
    # Extra plusargs come first, so that they override the defaults below.
    "$build/rx_lane_tb" "$@" +expect_depth=$depth > "$work/run_$depth.log" 2>&1
    code=$?
    grep -E '^depth|ERROR' "$work/run_$depth.log" | head -20
    if [ $code -ne 0 ] || ! grep -q "^FIFO DEPTH $depth PASS" "$work/run_$depth.log"; then
        echo "FIFO DEPTH $depth FAIL (exit $code), see $work/run_$depth.log"
        status=1
    else
        echo "FIFO DEPTH $depth PASS"
    fi
done

if [ $status -ne 0 ]; then
    echo "FIFO DEPTHS FAIL"
    exit 1
fi
echo "FIFO DEPTHS PASS"
