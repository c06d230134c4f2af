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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and functional mode holds scan_en low"

[power]
sources = {}
