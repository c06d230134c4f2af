include = "signoff/rate_transcoder.limits.toml"
design = "design.json"
patience = 3                       # 58,000 placed cells and 16 macros

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
reason = "Gray drop count of the write side, one bit changes per dropped entry, synchronised bit by bit into the core"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.clear_request", "g_lane*.u_lane.u_fifo.write_cleared"]
reason = "four-phase levels of the lane reset handshake, each held until the other side answers"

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
# Bump feed points, written by flow/bumps.tcl (make bumps): a VDD and a VSS bump row at 40 um over
# the macro row, each bump as points on the M9 straps under its 16 um pad.
sources.VDD = [
  ["M9", 5.350, 19.092], ["M9", 5.350, 23.092], ["M9", 5.350, 27.092], ["M9", 5.350, 31.092], ["M9", 15.350, 19.092], ["M9", 15.350, 23.092], ["M9", 15.350, 27.092], ["M9", 15.350, 31.092],  # 10.88 25.09
  ["M9", 45.350, 19.092], ["M9", 45.350, 23.092], ["M9", 45.350, 27.092], ["M9", 45.350, 31.092], ["M9", 55.350, 19.092], ["M9", 55.350, 23.092], ["M9", 55.350, 27.092], ["M9", 55.350, 31.092],  # 50.88 25.09
  ["M9", 85.350, 19.092], ["M9", 85.350, 23.092], ["M9", 85.350, 27.092], ["M9", 85.350, 31.092], ["M9", 95.350, 19.092], ["M9", 95.350, 23.092], ["M9", 95.350, 27.092], ["M9", 95.350, 31.092],  # 90.88 25.09
  ["M9", 125.350, 19.092], ["M9", 125.350, 23.092], ["M9", 125.350, 27.092], ["M9", 125.350, 31.092], ["M9", 135.350, 19.092], ["M9", 135.350, 23.092], ["M9", 135.350, 27.092], ["M9", 135.350, 31.092],  # 130.88 25.09
  ["M9", 165.350, 19.092], ["M9", 165.350, 23.092], ["M9", 165.350, 27.092], ["M9", 165.350, 31.092], ["M9", 175.350, 19.092], ["M9", 175.350, 23.092], ["M9", 175.350, 27.092], ["M9", 175.350, 31.092],  # 170.88 25.09
  ["M9", 205.350, 19.092], ["M9", 205.350, 23.092], ["M9", 205.350, 27.092], ["M9", 205.350, 31.092], ["M9", 215.350, 19.092], ["M9", 215.350, 23.092], ["M9", 215.350, 27.092], ["M9", 215.350, 31.092],  # 210.88 25.09
  ["M9", 245.350, 19.092], ["M9", 245.350, 23.092], ["M9", 245.350, 27.092], ["M9", 245.350, 31.092], ["M9", 255.350, 19.092], ["M9", 255.350, 23.092], ["M9", 255.350, 27.092], ["M9", 255.350, 31.092],  # 250.88 25.09
  ["M9", 285.350, 19.092], ["M9", 285.350, 23.092], ["M9", 285.350, 27.092], ["M9", 285.350, 31.092], ["M9", 295.350, 19.092], ["M9", 295.350, 23.092], ["M9", 295.350, 27.092], ["M9", 295.350, 31.092],  # 290.88 25.09
  ["M9", 325.350, 19.092], ["M9", 325.350, 23.092], ["M9", 325.350, 27.092], ["M9", 325.350, 31.092], ["M9", 335.350, 19.092], ["M9", 335.350, 23.092], ["M9", 335.350, 27.092], ["M9", 335.350, 31.092],  # 330.88 25.09
  ["M9", 365.350, 19.092], ["M9", 365.350, 23.092], ["M9", 365.350, 27.092], ["M9", 365.350, 31.092], ["M9", 375.350, 19.092], ["M9", 375.350, 23.092], ["M9", 375.350, 27.092], ["M9", 375.350, 31.092],  # 370.88 25.09
]
sources.VSS = [
  ["M9", 23.350, 42.492], ["M9", 23.350, 46.492], ["M9", 23.350, 50.492], ["M9", 23.350, 54.492], ["M9", 33.350, 42.492], ["M9", 33.350, 46.492], ["M9", 33.350, 50.492], ["M9", 33.350, 54.492],  # 30.88 48.49
  ["M9", 63.350, 42.492], ["M9", 63.350, 46.492], ["M9", 63.350, 50.492], ["M9", 63.350, 54.492], ["M9", 73.350, 42.492], ["M9", 73.350, 46.492], ["M9", 73.350, 50.492], ["M9", 73.350, 54.492],  # 70.88 48.49
  ["M9", 103.350, 42.492], ["M9", 103.350, 46.492], ["M9", 103.350, 50.492], ["M9", 103.350, 54.492], ["M9", 113.350, 42.492], ["M9", 113.350, 46.492], ["M9", 113.350, 50.492], ["M9", 113.350, 54.492],  # 110.88 48.49
  ["M9", 143.350, 42.492], ["M9", 143.350, 46.492], ["M9", 143.350, 50.492], ["M9", 143.350, 54.492], ["M9", 153.350, 42.492], ["M9", 153.350, 46.492], ["M9", 153.350, 50.492], ["M9", 153.350, 54.492],  # 150.88 48.49
  ["M9", 183.350, 42.492], ["M9", 183.350, 46.492], ["M9", 183.350, 50.492], ["M9", 183.350, 54.492], ["M9", 193.350, 42.492], ["M9", 193.350, 46.492], ["M9", 193.350, 50.492], ["M9", 193.350, 54.492],  # 190.88 48.49
  ["M9", 223.350, 42.492], ["M9", 223.350, 46.492], ["M9", 223.350, 50.492], ["M9", 223.350, 54.492], ["M9", 233.350, 42.492], ["M9", 233.350, 46.492], ["M9", 233.350, 50.492], ["M9", 233.350, 54.492],  # 230.88 48.49
  ["M9", 263.350, 42.492], ["M9", 263.350, 46.492], ["M9", 263.350, 50.492], ["M9", 263.350, 54.492], ["M9", 273.350, 42.492], ["M9", 273.350, 46.492], ["M9", 273.350, 50.492], ["M9", 273.350, 54.492],  # 270.88 48.49
  ["M9", 303.350, 42.492], ["M9", 303.350, 46.492], ["M9", 303.350, 50.492], ["M9", 303.350, 54.492], ["M9", 313.350, 42.492], ["M9", 313.350, 46.492], ["M9", 313.350, 50.492], ["M9", 313.350, 54.492],  # 310.88 48.49
  ["M9", 343.350, 42.492], ["M9", 343.350, 46.492], ["M9", 343.350, 50.492], ["M9", 343.350, 54.492], ["M9", 353.350, 42.492], ["M9", 353.350, 46.492], ["M9", 353.350, 50.492], ["M9", 353.350, 54.492],  # 350.88 48.49
  ["M9", 383.350, 42.492], ["M9", 383.350, 46.492], ["M9", 383.350, 50.492], ["M9", 383.350, 54.492], ["M9", 393.350, 42.492], ["M9", 393.350, 46.492], ["M9", 393.350, 50.492], ["M9", 393.350, 54.492],  # 390.88 48.49
]

