include = "signoff/amaryllis_arb.limits.toml"
design = "design.json"

# A stage's layout can be judged early with -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/synth/amaryllis_arb.v"
def = "build/$stage/amaryllis_arb.def"
gds = "build/$stage/amaryllis_arb.gds"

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
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_store.u_free_list.store_ready", "g_lane_reset[*].u_write_reset.stage2", "g_lane[*].u_rx.u_fifo.u_read_reset_lane.stage2"]
modes = ["func"]
reason = "a domain's reset and the store's ready flag hold the other side of each lane in reset; they are asserted asynchronously and released through that side's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx.u_fifo.write_gray*", "g_lane*.u_rx.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["*.src_level*"]
reason = "event toggles, one change per event, with events spaced by the source"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_req*", "u_registers.access_ack*"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_rx.u_fifo.g_entry*.word*"]
reason = "FIFO words, selected only behind the synchronized write pointer that covers them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_we*", "u_reg_port.access_addr*", "u_reg_port.access_wdata*", "u_registers.access_rdata*"]
reason = "register port fields, held while the synchronized request or acknowledge is up"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
