# Release 1.1: functional ECO on release 1.0's routed layout

# Release 1.0's layout is rebuilt from the frozen sources by the steps of tools.mk. The ECO reads its final
# database and writes its own flow folder, so that release 1.0's results stay as they are.
ECO_START_ODB = $(FLOW_RESULTS)/6_final.odb
ECO_START_NETLIST = $(FLOW_RESULTS)/6_final.v
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/tlp_order.v
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_FLOW_WORK = $(ECO_BUILD)/flow
ECO_RESULTS = $(CURDIR)/$(ECO_FLOW_WORK)/results/asap7/tlp_order/base
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW_WORK) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) \
	CLOCK_TREE_LIMITS="$(CLOCK_TREE_LIMITS)"
# The routed database comes from the ECO stages, never from the flow's own earlier steps, which make takes as
# done; the final steps still follow the routed database's date. The routed constraints are release 1.0's,
# copied by the functional stage.
ECO_FLOW_KEEP = $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc \
	3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.sdc,\
	-o $(ECO_RESULTS)/$(file))

# On a clean checkout, release 1.0's final database is built first by its own steps
$(ECO_START_NETLIST): $(ECO_START_ODB) ;

$(ECO_START_ODB):
	$(MAKE) --no-print-directory final

# A register that the change renamed keeps its start cell
ECO_PAIRS = "u_core_regs.state=u_core_regs.state[0]"

ECO_LIB_DIR = $(PLATFORM_COPY)/lib/NLDM
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ECO_LIB_DIR)/fakeregfile_64x64.lib $(ECO_LIB_DIR)/fakeregfile_32x46.lib

.PHONY: eco-synth eco-plan eco-functional eco-final eco-frozen eco-verify eco-verify-bad

# Synthesis of the changed RTL with release 1.0's script and settings
eco-synth: $(ECO_SYNTH_NETLIST)

ECO_RTL_COPY = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_RTL_COPY): $(ECO_STAMP) ;

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(ECO_RTL_COPY) tools/synth.tcl flow/constraints/func.sdc $(PLATFORM_COPY)/STACK
	mkdir -p $(ECO_SYNTH_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["files"]))' > $(ECO_SYNTH_DIR)/files.txt
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR)/files.txt $@ $(ECO_SYNTH_DIR)/stages $(PLATFORM_COPY) flow/constraints/func.sdc \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1; status=$$?; grep "^synth:\|ERROR" $(ECO_SYNTH_DIR)/synth.log; exit $$status

# The cells that differ, cut where the routed netlist already has a net equal on random values
eco-plan: $(ECO_PATCH_DIR)/plan.tcl

$(ECO_PATCH_DIR)/plan.tcl: $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) scripts/eco_patch.py $(wildcard $(ECO_PATCH_DIR)/avoid.txt)
	mkdir -p $(ECO_PATCH_DIR)
	touch $(ECO_PATCH_DIR)/avoid.txt
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_LIBS) --start $(ECO_START_NETLIST) --target $(ECO_SYNTH_NETLIST) \
		--pair $(ECO_PAIRS) --ignore-port "scan_out*" --avoid $(ECO_PATCH_DIR)/avoid.txt \
		--plan $(ECO_PATCH_DIR)/plan.json --plan-tcl $@ \
		> $(ECO_PATCH_DIR)/plan.log 2>&1; status=$$?; cut -c1-240 $(ECO_PATCH_DIR)/plan.log; exit $$status

# Patch, place and route the change on release 1.0's database, then prove the patched netlist against the changed
# RTL. A cut point that the proof refuses is avoided in the next round, and the rounds start from the start layout.
ECO_ROUNDS = 4
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

eco-functional: $(ECO_RESULTS)/5_3_fillcell.odb

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_ODB) scripts/eco_patch.py \
		scripts/eco_suspects.py eco/functional.tcl flow/config.mk
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW_WORK)/reports/asap7/tlp_order/base $(ECO_PATCH_DIR)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_PATCH_DIR)/avoid.txt $(ECO_PATCH_DIR)/plan.tcl
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		echo "eco-functional: round $$round"; \
		rm -f $@.round; \
		$(MAKE) --no-print-directory eco-plan || exit 1; \
		ECO_START=$(ECO_START_ODB) ECO_PLAN=$(ECO_PATCH_DIR)/plan.tcl ECO_OUTPUT=$@.round \
			ECO_REPORT=$(CURDIR)/$(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/eco_functional.rpt \
			$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=5_3_eco_functional \
			| grep "^eco_functional:\|ERROR"; \
		test -f $@.round || exit 1; \
		if $(MAKE) --no-print-directory equivalence EQUIV_ODB=$@.round RTL_FILES="$(ECO_RTL)" \
				EQUIV_DIR=$(ECO_BUILD)/equiv; then \
			mv $@.round $@; exit 0; \
		fi; \
		$(PYTHON) scripts/eco_suspects.py --report $(ECO_BUILD)/equiv/placed/report.json \
			--avoid $(ECO_PATCH_DIR)/avoid.txt || exit 1; \
	done; \
	echo "eco-functional: no proved patch in $(ECO_ROUNDS) rounds"; exit 1

# Timing ECO to the flow's margins on the patched layout, whose result the final steps read
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_3_fillcell.odb flow/eco_timing.tcl
	$(MAKE) --no-print-directory eco-timing ECO_TIMING_WORK=$(ECO_FLOW_WORK) ECO_TIMING_INPUT=$< \
		ECO_TIMING_OUTPUT=$(ECO_RESULTS)/5_4_eco.odb
	cp $(ECO_RESULTS)/5_4_eco.odb $@

# Final views of the patched layout: GDS, the DEF that sign-off reads and a picture
ECO_FINAL_DEF = $(ECO_FLOW_WORK)/tlp_order_final.def

eco-final: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) $(ECO_FLOW_KEEP) $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.sdc
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_FINAL_DEF) $(LAYPNR) -exit -no_init flow/write_def.tcl
	openroad -python -exit scripts/layout_picture.py --def $(ECO_FINAL_DEF) --config flow/config.mk \
		--out $(ECO_BUILD)/tlp_order_final.png --color-by kind
	openroad -python -exit scripts/layout_picture.py --def $(ECO_FINAL_DEF) --config flow/config.mk \
		--out $(ECO_BUILD)/tlp_order_changes.png --color-by change --width 1200 \
		--changes $(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/eco_functional.rpt \
		$(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/5_5_eco_timing.rpt

# Frozen table of the sign-off configuration, from the ECO stages' change lists; commit the file it writes
eco-frozen: $(ECO_RESULTS)/5_route.odb
	$(PYTHON) scripts/eco_frozen.py --start $(FINAL_LAYOUT_DEF) \
		--changes $(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/eco_functional.rpt \
		$(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/5_5_eco_timing.rpt --out signoff/tlp_order_1_1.frozen.toml

# Every register, clock-gate, macro and port input of the patched layout against the resynthesised netlist,
# on random values (sign-off's equivalence proves it); the renamed registers need no pairing here
eco-verify: eco-final
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_LIBS) --start $(ECO_RESULTS)/6_final.v --target $(ECO_SYNTH_NETLIST) \
		--ignore-port "scan_out*" --verify --plan /dev/null --plan-tcl /dev/null \
		> $(ECO_PATCH_DIR)/verify.log 2>&1; status=$$?; grep "verify\|differs" $(ECO_PATCH_DIR)/verify.log | head -20; exit $$status

# The same comparison on release 1.0's layout, which has to find the changed registers
eco-verify-bad: $(ECO_SYNTH_NETLIST)
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_LIBS) --start $(ECO_START_NETLIST) --target $(ECO_SYNTH_NETLIST) \
		--ignore-port "scan_out*" --verify --plan /dev/null --plan-tcl /dev/null > $(ECO_PATCH_DIR)/verify_bad.log 2>&1; \
		status=$$?; grep "verify:" $(ECO_PATCH_DIR)/verify_bad.log; \
		test $$status -eq 1 && grep -q "differs: cell u_ahb_slave.read_req" $(ECO_PATCH_DIR)/verify_bad.log
