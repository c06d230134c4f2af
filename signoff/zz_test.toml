include = "signoff/rate_transcoder.limits.toml"
name = "rate_transcoder"
design = "design.json"
patience = 3                       # 58,000 placed cells and 16 macros

[files]
synth = "/var/cache/rt_v/flow/1_synth.v"
odb = "/var/cache/rt_v/flow/6_final.odb"
gds = "/var/cache/rt_v_extra/6_final.gds"

# TIMING ECO AFTER RELEASE 1.1
# The signed-off database is the timing ECO's (flow/hold.mk), a change to
# release 1.1's database 6_eco that adds delay cells and routes their nets.
[frozen]
start = "/var/cache/rt_v/flow/6_final.odb"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The stage removes the fillers before it legalizes the delay cells and places them again after
# the route. Sign-off's placement item counts no filler as a change (an except of "FILLER*" failed
# as matching no change, runs/29_hold_eco_stage.rst), so no exception stands.

# Release 1.1 met hold at +1.3 ps at FF; the chip times the block flat, where hold inside a
# block reads 4 to 6 ps worse, so release 1.2 keeps 6 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# PLATFORM
# The flow's technology LEF is the kit's with the design rule manual's end-of-line spacing at
# tips of up to 36 nm on M1 to M3 (flow/tech_lef.py writes it into the build folder); the cells
# are the kit's.
[platform]
lef = ["/var/cache/rt_v/flow/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# OWN DECKS
# Rules of the ASAP7 design rule manual that the flow's deck does not measure: spacing that
# depends on the lengths of the two facing edges (M1.S.2 to M1.S.5 on M1 to M3, M8.S.2 and
# M8.S.3 on M8 and M9), and width across the routing direction on M4 to M7 however long the
# wire (M4.W.3, M6.W.3). make check-rules runs the same decks over the whole die.
[decks]
own = ["signoff/decks/short_edges.drc", "signoff/decks/wire_widths.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into every domain that uses it by its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_gray", "g_lane*.u_lane.u_fifo.read_gray"]
reason = "FIFO pointers in a cyclic Gray sequence, one bit changes per step, synchronised bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_code[4]", "g_lane*.u_lane.u_fifo.read_code[4]"]
reason = "top bit of each FIFO pointer, where synthesis merges the Gray register with the equal bit of the pointer's count"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.drop_gray"]
reason = "Gray drop count of the write side, one bit changes per dropped entry, synchronised bit by bit into the core; its restart to 0 comes only while the core has stopped counting (rx_fifo, DROP COUNT IN CORE)"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.clear_request", "g_lane*.u_lane.u_fifo.write_cleared"]
reason = "four-phase levels of the lane reset handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_beat"]
reason = "toggle of the lane's write side while it sees the clear request, synchronised into the core, which only asks whether it changed within its last four samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_bus.req", "u_bridge_core.ack"]
reason = "four-phase request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_fifo.g_entry*.value"]
reason = "FIFO entries, read only at addresses that the synchronised write pointer has passed, so they are stable when sampled"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_bus.req_write", "u_bridge_bus.req_addr", "u_bridge_bus.req_wdata"]
reason = "access fields held while the request level is high, taken by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.ack_error", "u_bridge_core.ack_rdata"]
reason = "response fields held while the acknowledge level is high, taken by the bus half only after the synchronised acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone: IDLE and BUSY both get a zero-wait OKAY, and NONSEQ and SEQ are handled alike because every access is a single word"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en low"

[power]
# Bump feed points, written by flow/bumps.tcl (make bumps): the chip's bump field, VDD and VSS
# alternating on a 40 um grid in both directions (three rows over the die), each bump as points
# on the M9 straps of its rail under its 16 um pad.
sources.VDD = [
  ["M9", 17.880, 5.300], ["M9", 17.880, 9.300], ["M9", 17.880, 13.300], ["M9", 17.880, 17.300], ["M9", 23.880, 5.300], ["M9", 23.880, 9.300], ["M9", 23.880, 13.300], ["M9", 23.880, 17.300],  # 20.88 11.30
  ["M9", 95.880, 5.300], ["M9", 95.880, 9.300], ["M9", 95.880, 13.300], ["M9", 95.880, 17.300], ["M9", 101.880, 5.300], ["M9", 101.880, 9.300], ["M9", 101.880, 13.300], ["M9", 101.880, 17.300], ["M9", 107.880, 5.300], ["M9", 107.880, 9.300], ["M9", 107.880, 13.300], ["M9", 107.880, 17.300],  # 100.88 11.30
  ["M9", 173.880, 5.300], ["M9", 173.880, 9.300], ["M9", 173.880, 13.300], ["M9", 173.880, 17.300], ["M9", 179.880, 5.300], ["M9", 179.880, 9.300], ["M9", 179.880, 13.300], ["M9", 179.880, 17.300], ["M9", 185.880, 5.300], ["M9", 185.880, 9.300], ["M9", 185.880, 13.300], ["M9", 185.880, 17.300],  # 180.88 11.30
  ["M9", 257.880, 5.300], ["M9", 257.880, 9.300], ["M9", 257.880, 13.300], ["M9", 257.880, 17.300], ["M9", 263.880, 5.300], ["M9", 263.880, 9.300], ["M9", 263.880, 13.300], ["M9", 263.880, 17.300],  # 260.88 11.30
  ["M9", 335.880, 5.300], ["M9", 335.880, 9.300], ["M9", 335.880, 13.300], ["M9", 335.880, 17.300], ["M9", 341.880, 5.300], ["M9", 341.880, 9.300], ["M9", 341.880, 13.300], ["M9", 341.880, 17.300], ["M9", 347.880, 5.300], ["M9", 347.880, 9.300], ["M9", 347.880, 13.300], ["M9", 347.880, 17.300],  # 340.88 11.30
  ["M9", 53.880, 45.300], ["M9", 53.880, 49.300], ["M9", 53.880, 53.300], ["M9", 53.880, 57.300], ["M9", 59.880, 45.300], ["M9", 59.880, 49.300], ["M9", 59.880, 53.300], ["M9", 59.880, 57.300], ["M9", 65.880, 45.300], ["M9", 65.880, 49.300], ["M9", 65.880, 53.300], ["M9", 65.880, 57.300],  # 60.88 51.30
  ["M9", 137.880, 45.300], ["M9", 137.880, 49.300], ["M9", 137.880, 53.300], ["M9", 137.880, 57.300], ["M9", 143.880, 45.300], ["M9", 143.880, 49.300], ["M9", 143.880, 53.300], ["M9", 143.880, 57.300],  # 140.88 51.30
  ["M9", 215.880, 45.300], ["M9", 215.880, 49.300], ["M9", 215.880, 53.300], ["M9", 215.880, 57.300], ["M9", 221.880, 45.300], ["M9", 221.880, 49.300], ["M9", 221.880, 53.300], ["M9", 221.880, 57.300], ["M9", 227.880, 45.300], ["M9", 227.880, 49.300], ["M9", 227.880, 53.300], ["M9", 227.880, 57.300],  # 220.88 51.30
  ["M9", 293.880, 45.300], ["M9", 293.880, 49.300], ["M9", 293.880, 53.300], ["M9", 293.880, 57.300], ["M9", 299.880, 45.300], ["M9", 299.880, 49.300], ["M9", 299.880, 53.300], ["M9", 299.880, 57.300], ["M9", 305.880, 45.300], ["M9", 305.880, 49.300], ["M9", 305.880, 53.300], ["M9", 305.880, 57.300],  # 300.88 51.30
  ["M9", 377.880, 45.300], ["M9", 377.880, 49.300], ["M9", 377.880, 53.300], ["M9", 377.880, 57.300], ["M9", 383.880, 45.300], ["M9", 383.880, 49.300], ["M9", 383.880, 53.300], ["M9", 383.880, 57.300],  # 380.88 51.30
  ["M9", 17.880, 85.300], ["M9", 17.880, 89.300], ["M9", 17.880, 93.300], ["M9", 17.880, 97.300], ["M9", 23.880, 85.300], ["M9", 23.880, 89.300], ["M9", 23.880, 93.300], ["M9", 23.880, 97.300],  # 20.88 91.30
  ["M9", 95.880, 85.300], ["M9", 95.880, 89.300], ["M9", 95.880, 93.300], ["M9", 95.880, 97.300], ["M9", 101.880, 85.300], ["M9", 101.880, 89.300], ["M9", 101.880, 93.300], ["M9", 101.880, 97.300], ["M9", 107.880, 85.300], ["M9", 107.880, 89.300], ["M9", 107.880, 93.300], ["M9", 107.880, 97.300],  # 100.88 91.30
  ["M9", 173.880, 85.300], ["M9", 173.880, 89.300], ["M9", 173.880, 93.300], ["M9", 173.880, 97.300], ["M9", 179.880, 85.300], ["M9", 179.880, 89.300], ["M9", 179.880, 93.300], ["M9", 179.880, 97.300], ["M9", 185.880, 85.300], ["M9", 185.880, 89.300], ["M9", 185.880, 93.300], ["M9", 185.880, 97.300],  # 180.88 91.30
  ["M9", 257.880, 85.300], ["M9", 257.880, 89.300], ["M9", 257.880, 93.300], ["M9", 257.880, 97.300], ["M9", 263.880, 85.300], ["M9", 263.880, 89.300], ["M9", 263.880, 93.300], ["M9", 263.880, 97.300],  # 260.88 91.30
  ["M9", 335.880, 85.300], ["M9", 335.880, 89.300], ["M9", 335.880, 93.300], ["M9", 335.880, 97.300], ["M9", 341.880, 85.300], ["M9", 341.880, 89.300], ["M9", 341.880, 93.300], ["M9", 341.880, 97.300], ["M9", 347.880, 85.300], ["M9", 347.880, 89.300], ["M9", 347.880, 93.300], ["M9", 347.880, 97.300],  # 340.88 91.30
]
sources.VSS = [
  ["M9", 56.880, 5.300], ["M9", 56.880, 9.300], ["M9", 56.880, 13.300], ["M9", 56.880, 17.300], ["M9", 62.880, 5.300], ["M9", 62.880, 9.300], ["M9", 62.880, 13.300], ["M9", 62.880, 17.300], ["M9", 68.880, 5.300], ["M9", 68.880, 9.300], ["M9", 68.880, 13.300], ["M9", 68.880, 17.300],  # 60.88 11.30
  ["M9", 134.880, 5.300], ["M9", 134.880, 9.300], ["M9", 134.880, 13.300], ["M9", 134.880, 17.300], ["M9", 140.880, 5.300], ["M9", 140.880, 9.300], ["M9", 140.880, 13.300], ["M9", 140.880, 17.300], ["M9", 146.880, 5.300], ["M9", 146.880, 9.300], ["M9", 146.880, 13.300], ["M9", 146.880, 17.300],  # 140.88 11.30
  ["M9", 212.880, 5.300], ["M9", 212.880, 9.300], ["M9", 212.880, 13.300], ["M9", 212.880, 17.300], ["M9", 218.880, 5.300], ["M9", 218.880, 9.300], ["M9", 218.880, 13.300], ["M9", 218.880, 17.300], ["M9", 224.880, 5.300], ["M9", 224.880, 9.300], ["M9", 224.880, 13.300], ["M9", 224.880, 17.300],  # 220.88 11.30
  ["M9", 296.880, 5.300], ["M9", 296.880, 9.300], ["M9", 296.880, 13.300], ["M9", 296.880, 17.300], ["M9", 302.880, 5.300], ["M9", 302.880, 9.300], ["M9", 302.880, 13.300], ["M9", 302.880, 17.300], ["M9", 308.880, 5.300], ["M9", 308.880, 9.300], ["M9", 308.880, 13.300], ["M9", 308.880, 17.300],  # 300.88 11.30
  ["M9", 374.880, 5.300], ["M9", 374.880, 9.300], ["M9", 374.880, 13.300], ["M9", 374.880, 17.300], ["M9", 380.880, 5.300], ["M9", 380.880, 9.300], ["M9", 380.880, 13.300], ["M9", 380.880, 17.300], ["M9", 386.880, 5.300], ["M9", 386.880, 9.300], ["M9", 386.880, 13.300], ["M9", 386.880, 17.300],  # 380.88 11.30
  ["M9", 14.880, 45.300], ["M9", 14.880, 49.300], ["M9", 14.880, 53.300], ["M9", 14.880, 57.300], ["M9", 20.880, 45.300], ["M9", 20.880, 49.300], ["M9", 20.880, 53.300], ["M9", 20.880, 57.300], ["M9", 26.880, 45.300], ["M9", 26.880, 49.300], ["M9", 26.880, 53.300], ["M9", 26.880, 57.300],  # 20.88 51.30
  ["M9", 92.880, 45.300], ["M9", 92.880, 49.300], ["M9", 92.880, 53.300], ["M9", 92.880, 57.300], ["M9", 98.880, 45.300], ["M9", 98.880, 49.300], ["M9", 98.880, 53.300], ["M9", 98.880, 57.300], ["M9", 104.880, 45.300], ["M9", 104.880, 49.300], ["M9", 104.880, 53.300], ["M9", 104.880, 57.300],  # 100.88 51.30
  ["M9", 176.880, 45.300], ["M9", 176.880, 49.300], ["M9", 176.880, 53.300], ["M9", 176.880, 57.300], ["M9", 182.880, 45.300], ["M9", 182.880, 49.300], ["M9", 182.880, 53.300], ["M9", 182.880, 57.300], ["M9", 188.880, 45.300], ["M9", 188.880, 49.300], ["M9", 188.880, 53.300], ["M9", 188.880, 57.300],  # 180.88 51.30
  ["M9", 254.880, 45.300], ["M9", 254.880, 49.300], ["M9", 254.880, 53.300], ["M9", 254.880, 57.300], ["M9", 260.880, 45.300], ["M9", 260.880, 49.300], ["M9", 260.880, 53.300], ["M9", 260.880, 57.300], ["M9", 266.880, 45.300], ["M9", 266.880, 49.300], ["M9", 266.880, 53.300], ["M9", 266.880, 57.300],  # 260.88 51.30
  ["M9", 332.880, 45.300], ["M9", 332.880, 49.300], ["M9", 332.880, 53.300], ["M9", 332.880, 57.300], ["M9", 338.880, 45.300], ["M9", 338.880, 49.300], ["M9", 338.880, 53.300], ["M9", 338.880, 57.300], ["M9", 344.880, 45.300], ["M9", 344.880, 49.300], ["M9", 344.880, 53.300], ["M9", 344.880, 57.300],  # 340.88 51.30
  ["M9", 56.880, 85.300], ["M9", 56.880, 89.300], ["M9", 56.880, 93.300], ["M9", 56.880, 97.300], ["M9", 62.880, 85.300], ["M9", 62.880, 89.300], ["M9", 62.880, 93.300], ["M9", 62.880, 97.300], ["M9", 68.880, 85.300], ["M9", 68.880, 89.300], ["M9", 68.880, 93.300], ["M9", 68.880, 97.300],  # 60.88 91.30
  ["M9", 134.880, 85.300], ["M9", 134.880, 89.300], ["M9", 134.880, 93.300], ["M9", 134.880, 97.300], ["M9", 140.880, 85.300], ["M9", 140.880, 89.300], ["M9", 140.880, 93.300], ["M9", 140.880, 97.300], ["M9", 146.880, 85.300], ["M9", 146.880, 89.300], ["M9", 146.880, 93.300], ["M9", 146.880, 97.300],  # 140.88 91.30
  ["M9", 212.880, 85.300], ["M9", 212.880, 89.300], ["M9", 212.880, 93.300], ["M9", 212.880, 97.300], ["M9", 218.880, 85.300], ["M9", 218.880, 89.300], ["M9", 218.880, 93.300], ["M9", 218.880, 97.300], ["M9", 224.880, 85.300], ["M9", 224.880, 89.300], ["M9", 224.880, 93.300], ["M9", 224.880, 97.300],  # 220.88 91.30
  ["M9", 296.880, 85.300], ["M9", 296.880, 89.300], ["M9", 296.880, 93.300], ["M9", 296.880, 97.300], ["M9", 302.880, 85.300], ["M9", 302.880, 89.300], ["M9", 302.880, 93.300], ["M9", 302.880, 97.300], ["M9", 308.880, 85.300], ["M9", 308.880, 89.300], ["M9", 308.880, 93.300], ["M9", 308.880, 97.300],  # 300.88 91.30
  ["M9", 374.880, 85.300], ["M9", 374.880, 89.300], ["M9", 374.880, 93.300], ["M9", 374.880, 97.300], ["M9", 380.880, 85.300], ["M9", 380.880, 89.300], ["M9", 380.880, 93.300], ["M9", 380.880, 97.300], ["M9", 386.880, 85.300], ["M9", 386.880, 89.300], ["M9", 386.880, 93.300], ["M9", 386.880, 97.300],  # 380.88 91.30
]
