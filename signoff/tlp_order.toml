# Release 2.1, spare cells on the 900 MHz grade
include = ["signoff/tlp_order.limits.toml", "signoff/tlp_order.sources.toml", "signoff/tlp_order.frozen.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tlp_order.v"
def = "build/flow/tlp_order_final.def"
gds = "build/flow/results/asap7/tlp_order/base/6_final.gds"

# Seven-layer stack built from the kit at build time
[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# Power window: the workload's steady full-rate phase, so that idle and drain phases do not dilute it
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite lets a slave ignore burst and protection attributes, and IDLE/BUSY against NONSEQ/SEQ is told by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CTRL holds five bits, and every other register is read-only"

# Crossings between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ctrl", "u_ahb_slave.read_req", "u_core_regs.read_ack", "u_reset_sync.pipe[9]"]
reason = "each CTRL bit, the read request and acknowledge levels, and the core reset state seen by the bus side go through their own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.u_sync.stage"]
modes = ["func"]
reason = "the asynchronous core reset enters only its three-flop synchronizer; the shift mode holds it high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.read_addr"]
to = ["u_core_regs.addr_core"]
reason = "the bus side changes the address only when it toggles the request and never while a request is open, and the core loads it only after the synchronized toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "the core loads the read data with the acknowledge toggle and holds it until the next request, which the bus side raises only after it took the data on the synchronized acknowledge"

# Hand-off views, committed by make views-commit and compared with the views just built
[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/tlp_order_pins.tsv"
built = "build/handoff/tlp_order_pins.tsv"

[[rebuilt]]
committed = "handoff/tlp_order_spares.tsv"
built = "build/handoff/tlp_order_spares.tsv"

[[rebuilt]]
committed = "handoff/tlp_order.sha256"
built = "build/handoff/tlp_order.sha256"
