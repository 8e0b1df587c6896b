include = ["signoff/tlp_order.limits.toml", "signoff/tlp_order.sources.toml"]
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
