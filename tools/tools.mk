# Tool steps of tlp_order

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD ?= build
PLATFORM_COPY = $(BUILD)/platform

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/tlp_order.v
RTL_FILE_LIST = $(SYNTH_DIR)/files.txt
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Layout on the stock flow, with the router's own binary
# The flow's makefile runs one step at a time (-j1) also when this makefile runs with -j.
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(CURDIR)/$(FLOW_WORK)/results/asap7/tlp_order/base
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	CLOCK_TREE_LIMITS="$(CLOCK_TREE_LIMITS)"

# Bound the tree's skew, which the tree builder would otherwise spend on data paths
CLOCK_TREE_LIMITS = -max_skew 30

# Pin the threads of the router's own sessions as the flow's
NUM_CORES ?= 8
LAYPNR = laypnr -threads $(NUM_CORES)

# Keep the copied netlist, so that each step does not start from synthesis again
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
PLACED_DEF = $(FLOW_WORK)/tlp_order_placed.def
PICTURE = $(BUILD)/tlp_order_placed.png
PIN_ORDER = $(BUILD)/handoff/tlp_order_pins.tsv

.PHONY: platform synth floorplan place clock route final picture

platform: $(PLATFORM_COPY)/STACK

$(PLATFORM_COPY)/STACK: scripts/make_stack.py
	$(PYTHON) scripts/make_stack.py --out $(PLATFORM_COPY)

synth: $(SYNTH_NETLIST)

$(RTL_FILE_LIST): design.json
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(SYNTH_NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl flow/constraints/func.sdc $(PLATFORM_COPY)/STACK
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_FILE_LIST) $@ $(SYNTH_DIR)/stages $(PLATFORM_COPY) flow/constraints/func.sdc \
		> $(SYNTH_DIR)/synth.log 2>&1; status=$$?; grep "^synth:\|FLOW-040\|ERROR" $(SYNTH_DIR)/synth.log; exit $$status
	$(PYTHON) scripts/slvt_share.py --netlist $@ --stage synthesis

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) flow/constraints/func.sdc flow/constraints/layout.sdc $(PLATFORM_COPY)/STACK
	$(FLOW_MAKE) synth

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_MAKE) $(FLOW_KEEP) floorplan

place: floorplan
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/3_3_place_gp.odb
	LAYOUT_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(PLACED_DEF) $(LAYPNR) -exit -no_init flow/write_def.tcl
	$(PYTHON) scripts/make_stack.py --pins-from $(PLACED_DEF) --pin-order $(PIN_ORDER)

# Files that a stage writes wait for that stage, so that a target which reads one runs after it under make -j
$(FLOW_RESULTS)/3_3_place_gp.odb $(PLACED_DEF) $(PIN_ORDER): place ;

# SLVT share of a stage's database, which fails above the cap
# The stage's DEF goes beside the flow's results, since the share script reads DEF.
slvt_share = LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_WORK)/tlp_order_$(2).def \
	$(LAYPNR) -exit -no_init flow/write_def.tcl > /dev/null && \
	openroad -python -exit scripts/slvt_share.py --def $(FLOW_WORK)/tlp_order_$(2).def --config flow/config.mk \
		--stage $(2)

clock: place
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/3_place.odb
	$(call slvt_share,3_place,placement)
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/4_cts.odb
	$(call slvt_share,4_cts,clock)

route: clock
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/5_route.odb
	$(call slvt_share,5_3_fillcell,route)

# Final layout: GDS, the DEF that sign-off reads and a picture
FINAL_LAYOUT_DEF = $(FLOW_WORK)/tlp_order_final.def
FINAL_PICTURE = $(BUILD)/tlp_order_final.png

final: eco
	$(FLOW_MAKE) $(FLOW_KEEP) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.sdc
	LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_LAYOUT_DEF) $(LAYPNR) -exit -no_init flow/write_def.tcl
	openroad -python -exit scripts/slvt_share.py --def $(FINAL_LAYOUT_DEF) --config flow/config.mk --stage final
	openroad -python -exit scripts/layout_picture.py --def $(FINAL_LAYOUT_DEF) --config flow/config.mk \
		--out $(FINAL_PICTURE) --color-by kind

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc: final ;

$(FINAL_LAYOUT_DEF): $(FLOW_RESULTS)/6_final.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit -no_init flow/write_def.tcl

picture: $(PLACED_DEF)
	openroad -python -exit scripts/layout_picture.py --def $(PLACED_DEF) --config flow/config.mk \
		--out $(PICTURE) --color-by unit
