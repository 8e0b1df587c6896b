# Metal-only ECO on release 2.1's routed layout

# ECO_CHANGE names the change: its RTL patches are tests/cases/eco_$(ECO_CHANGE)_*.patch, and its work folder is
# build/metal_eco/$(ECO_CHANGE). The start is release 2.1's routed layout as make final builds it.
ECO_CHANGE ?= q1
METAL_ECO = $(BUILD)/metal_eco
METAL_ECO_BASE_DEF ?= $(BUILD)/flow/tlp_order_final.def
METAL_ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
METAL_ECO_PATCHES ?= $(sort $(wildcard tests/cases/eco_$(ECO_CHANGE)_*.patch))
METAL_ECO_WORK = $(METAL_ECO)/$(ECO_CHANGE)
METAL_ECO_SRC = $(METAL_ECO_WORK)/src
METAL_ECO_DESIGN = $(METAL_ECO_WORK)/design.json
METAL_ECO_THREADS = 4
METAL_ECO_OPENROAD = openroad -no_init -no_splash -threads $(METAL_ECO_THREADS) -exit

# Wall time of each step, which the report adds up
metal_eco_clock = echo "$(1) $$(date +%s)" >> $(METAL_ECO_WORK)/times.tsv

# Fixed copy of the start, which the sign-off configurations name as the frozen start
METAL_ECO_START ?= $(METAL_ECO)/start
METAL_ECO_START_DEF = $(METAL_ECO_START)/tlp_order_final.def
METAL_ECO_START_NETLIST = $(METAL_ECO_START)/6_final.v

.PHONY: metal-eco metal-eco-start metal-eco-sources metal-eco-synth metal-eco-plan metal-eco-precheck metal-eco-patch \
	metal-eco-route \
	metal-eco-gds metal-eco-timing metal-eco-equivalence metal-eco-compare metal-eco-report

metal-eco-start: $(METAL_ECO_START)/stamp

$(METAL_ECO_START)/stamp: $(METAL_ECO_BASE_DEF)
	rm -rf $(METAL_ECO_START)
	mkdir -p $(METAL_ECO_START)
	cp $(METAL_ECO_BASE_DEF) $(METAL_ECO_START)/tlp_order_final.def
	cp $(METAL_ECO_BASE_RESULTS)/6_final.v $(METAL_ECO_BASE_RESULTS)/6_final.gds $(METAL_ECO_BASE_RESULTS)/6_final.sdc \
		$(METAL_ECO_START)/
	cd $(METAL_ECO_START) && md5sum tlp_order_final.def 6_final.v 6_final.gds > start.md5
	touch $@
# The copies are dated after the stamp, so that the steps that read them see them as made by it
	touch $(METAL_ECO_START)/tlp_order_final.def $(METAL_ECO_START)/6_final.v $(METAL_ECO_START)/6_final.gds

$(METAL_ECO_START_DEF) $(METAL_ECO_START_NETLIST): $(METAL_ECO_START)/stamp ;

# Changed copy of the sources
metal-eco-sources: $(METAL_ECO_WORK)/sources.stamp

$(METAL_ECO_DESIGN): $(METAL_ECO_WORK)/sources.stamp ;

$(METAL_ECO_WORK)/sources.stamp: design.json $(METAL_ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) \
		$(wildcard tests/eco/*) scripts/metal_eco_design.py
	@test -n "$(METAL_ECO_PATCHES)" || { echo "metal-eco: no patch tests/cases/eco_$(ECO_CHANGE)_*.patch"; exit 1; }
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r rtl tb $(METAL_ECO_SRC)/
	for patch in $(METAL_ECO_PATCHES); do \
		echo "metal-eco: applying $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(METAL_ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/metal_eco_design.py --design design.json --prefix $(METAL_ECO_SRC) --out $(METAL_ECO_DESIGN)
	touch $@

# Synthesis of the changed RTL with the project's script and settings
METAL_ECO_SYNTH_DIR = $(METAL_ECO_WORK)/synth
METAL_ECO_SYNTH_NETLIST = $(METAL_ECO_SYNTH_DIR)/tlp_order.v

metal-eco-synth: $(METAL_ECO_SYNTH_NETLIST)

$(METAL_ECO_SYNTH_NETLIST): $(METAL_ECO_WORK)/sources.stamp tools/synth.tcl flow/constraints/func.sdc $(PLATFORM_COPY)/STACK
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,synthesis_start)
	mkdir -p $(METAL_ECO_SYNTH_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(METAL_ECO_DESIGN)"))["files"]))' \
		> $(METAL_ECO_SYNTH_DIR)/files.txt
	gatesyn tools/synth.tcl $(METAL_ECO_SYNTH_DIR)/files.txt $@ $(METAL_ECO_SYNTH_DIR)/stages $(PLATFORM_COPY) \
		flow/constraints/func.sdc > $(METAL_ECO_SYNTH_DIR)/synth.log 2>&1; status=$$?; \
		grep "^synth:\|ERROR" $(METAL_ECO_SYNTH_DIR)/synth.log; exit $$status
	@$(call metal_eco_clock,synthesis_end)

# Libraries and views of the seven-layer platform
METAL_ECO_LIB_DIR = $(PLATFORM_COPY)/lib/NLDM
metal_eco_libs = $(foreach vt,LVT RVT SLVT,$(METAL_ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(METAL_ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(METAL_ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(METAL_ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(METAL_ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(METAL_ECO_LIB_DIR)/fakeregfile_64x64.lib $(METAL_ECO_LIB_DIR)/fakeregfile_32x46.lib
METAL_ECO_TECH_LEF = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
METAL_ECO_LEFS = $(METAL_ECO_TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(PLATFORM_COPY)/lef/fakeregfile_32x46.lef

# The platform step writes the LEFs
$(METAL_ECO_LEFS): $(PLATFORM_COPY)/STACK ;

# The changed cones
METAL_ECO_PLAN = $(METAL_ECO_WORK)/plan

metal-eco-plan: $(METAL_ECO_PLAN)/plan.json

# Signals that the patch assigns anew, kept as nets in two more syntheses, of the RTL before and after the patch
# A patch whose new lines hold no continuous assignment gives no kept signal, and the plan then compares the routed
# netlist with the changed netlist on random values alone.
METAL_ECO_KEPT = $(METAL_ECO_WORK)/kept
METAL_ECO_SOLVER = eqcheck sat

# Arguments: the copy's folder
define metal_eco_kept_synth
{ $(PYTHON) -c 'import json, os; print("\n".join(os.path.join("$(1)", name) for name in json.load(open("design.json"))["files"]))' > $(1)/files.txt && gatesyn tools/synth.tcl $(1)/files.txt $(1)/tlp_order.v $(1)/stages $(PLATFORM_COPY) flow/constraints/func.sdc > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; false; }; }
endef

$(METAL_ECO_KEPT)/stamp: $(METAL_ECO_WORK)/sources.stamp scripts/metal_eco_keep.py tools/synth.tcl
	rm -rf $(METAL_ECO_KEPT)
	mkdir -p $(METAL_ECO_KEPT)/before $(METAL_ECO_KEPT)/after
	cp -r rtl $(METAL_ECO_KEPT)/before/
	cp -r $(METAL_ECO_SRC)/rtl $(METAL_ECO_KEPT)/after/
	$(PYTHON) scripts/metal_eco_keep.py --patches $(METAL_ECO_PATCHES) --before $(METAL_ECO_KEPT)/before \
		--after $(METAL_ECO_KEPT)/after --names $(METAL_ECO_KEPT)/names.txt
	if [ -s $(METAL_ECO_KEPT)/names.txt ]; then \
		$(call metal_eco_kept_synth,$(METAL_ECO_KEPT)/before) && $(call metal_eco_kept_synth,$(METAL_ECO_KEPT)/after); \
	fi
	touch $@

# The plan: with kept signals, their old nets in the routed netlist take the new function (scripts/metal_eco_kept_plan.py,
# every equality proved by the solver); without, the changed cones are cut where the routed netlist has a net of
# equal value on random values (scripts/metal_eco_plan.py)
$(METAL_ECO_PLAN)/plan.json: $(METAL_ECO_SYNTH_NETLIST) $(METAL_ECO_START_NETLIST) $(METAL_ECO_KEPT)/stamp \
		scripts/metal_eco_plan.py scripts/metal_eco_kept_plan.py scripts/metal_eco_sat.py scripts/metal_eco_netlist.py
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,plan_start)
	rm -rf $(METAL_ECO_PLAN)
	mkdir -p $(METAL_ECO_PLAN)
	if [ -s $(METAL_ECO_KEPT)/names.txt ]; then \
		$(PYTHON) scripts/metal_eco_kept_plan.py --liberty $(call metal_eco_libs,SS) --start $(METAL_ECO_START_NETLIST) \
			--target $(METAL_ECO_SYNTH_NETLIST) --kept-start $(METAL_ECO_KEPT)/before/tlp_order.v \
			--kept-target $(METAL_ECO_KEPT)/after/tlp_order.v --kept $$(cat $(METAL_ECO_KEPT)/names.txt) \
			--solver $(METAL_ECO_SOLVER) --work $(METAL_ECO_PLAN)/solver --ignore-port "scan_out*" --out $(METAL_ECO_PLAN); \
	else \
		$(PYTHON) scripts/metal_eco_plan.py --liberty $(call metal_eco_libs,SS) --start $(METAL_ECO_START_NETLIST) \
			--target $(METAL_ECO_SYNTH_NETLIST) --ignore-port "scan_out*" --out $(METAL_ECO_PLAN); \
	fi > $(METAL_ECO_WORK)/plan.log 2>&1; status=$$?; grep -v "takes a new driver$$" $(METAL_ECO_WORK)/plan.log | cut -c1-240; \
		exit $$status
	@$(call metal_eco_clock,plan_end)

# The cones on the spare types alone: gatesyn maps them with every other cell barred, and proves each map
$(METAL_ECO_PLAN)/mapped.v: $(METAL_ECO_PLAN)/plan.json tools/metal_eco_map.tcl
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,map_start)
	gatesyn tools/metal_eco_map.tcl $(METAL_ECO_PLAN)/cones.v $@ $(PLATFORM_COPY) > $(METAL_ECO_PLAN)/map.log 2>&1; \
		status=$$?; grep "^metal_eco_map:\|PROOF\|ERROR\|rror" $(METAL_ECO_PLAN)/map.log; exit $$status
	@$(call metal_eco_clock,map_end)

# Nearest free spare of each type, and the connections that change
# New sink pins farther than METAL_ECO_BUFFER_DISTANCE um from every pin that their net keeps take a spare buffer:
# in Q2's first layout a branch of 77 um on a cell of the smallest drive gave 332 ps of slew at SS against 320.
METAL_ECO_EDITS = $(METAL_ECO_WORK)/edits.json
METAL_ECO_BUFFER_DISTANCE = 40

$(METAL_ECO_EDITS): $(METAL_ECO_PLAN)/mapped.v $(METAL_ECO_START_DEF) scripts/metal_eco_assign.py
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,assign_start)
	$(PYTHON) scripts/metal_eco_assign.py --liberty $(call metal_eco_libs,SS) --start $(METAL_ECO_START_NETLIST) \
		--def $(METAL_ECO_START_DEF) --plan $(METAL_ECO_PLAN)/plan.json --mapped $(METAL_ECO_PLAN)/mapped.v \
		--prefix eco_$(ECO_CHANGE)_ --buffer-distance $(METAL_ECO_BUFFER_DISTANCE) --out $@ \
		> $(METAL_ECO_WORK)/assign.log 2>&1; status=$$?; \
		cat $(METAL_ECO_WORK)/assign.log; exit $$status
	@$(call metal_eco_clock,assign_end)

# Proof of the plan on the routed netlist, before any wire is touched
# The plan's cut points rest on random values, so the connection changes are applied to the routed netlist and proved
# equal to the changed RTL first; a plan that the proof refuses stops the stage here.
METAL_ECO_PRECHECK = $(METAL_ECO_WORK)/precheck

metal-eco-precheck: $(METAL_ECO_PRECHECK)/stamp

$(METAL_ECO_PRECHECK)/stamp: $(METAL_ECO_EDITS) $(METAL_ECO_START_NETLIST) $(METAL_ECO_WORK)/sources.stamp \
		scripts/metal_eco_netlist_patch.py scripts/metal_eco_netlist_copy.py tools/eqcheck_placed.yaml.in
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,precheck_start)
	rm -rf $(METAL_ECO_PRECHECK)
	mkdir -p $(METAL_ECO_PRECHECK)/in
	$(PYTHON) scripts/metal_eco_netlist_patch.py --netlist $(METAL_ECO_START_NETLIST) --edits $(METAL_ECO_EDITS) \
		--out $(METAL_ECO_PRECHECK)/patched.v
	$(call equiv_read,$(METAL_ECO_RTL),$(METAL_ECO_PRECHECK)/in/reference.v,delete -port tlp_order/scan_out;,)
	$(PYTHON) scripts/metal_eco_netlist_copy.py --netlist $(METAL_ECO_PRECHECK)/patched.v --edits $(METAL_ECO_EDITS) \
		--out $(METAL_ECO_PRECHECK)/in/placed.v
	$(call equiv_job,tools/eqcheck_placed.yaml.in,$(METAL_ECO_PRECHECK)/job.yaml,$(EQUIV_CELL_LIBS))
	$(call equiv_run,$(METAL_ECO_PRECHECK),0,Verdict: EQUIVALENT) \
		|| { echo "metal-eco: the plan of $(ECO_CHANGE) is not proved equal to the changed RTL"; exit 1; }
	touch $@
	@$(call metal_eco_clock,precheck_end)

# Patched DEF with the wiring cut at pins that leave a net, and the branches that the router must add
METAL_ECO_LAYOUT = $(METAL_ECO_WORK)/layout

metal-eco-patch: $(METAL_ECO_LAYOUT)/patched.def

metal_eco_patch = openroad -python -exit scripts/metal_eco_patch.py --lef $(METAL_ECO_LEFS) --def $(METAL_ECO_START_DEF) \
	--edits $(METAL_ECO_EDITS) --out $(METAL_ECO_LAYOUT)/patched.def --request $(METAL_ECO_LAYOUT)/request.tcl \
	--summary $(METAL_ECO_LAYOUT)/summary.json --retry-state $(METAL_ECO_LAYOUT)/attempts.json

$(METAL_ECO_LAYOUT)/patched.def: $(METAL_ECO_EDITS) $(METAL_ECO_PRECHECK)/stamp scripts/metal_eco_patch.py \
		scripts/metal_eco_def.py
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,patch_start)
	mkdir -p $(METAL_ECO_LAYOUT)
	rm -f $(METAL_ECO_LAYOUT)/attempts.json
	$(metal_eco_patch) > $(METAL_ECO_LAYOUT)/patch.log 2>&1; status=$$?; \
		grep "^metal_eco_patch" $(METAL_ECO_LAYOUT)/patch.log; exit $$status
	@$(call metal_eco_clock,patch_end)

# Branches routed in a session of their own on M2 to M4, with every other wire held, spliced into the patched DEF
# and checked against the start and the router's rules
# The session reads cell views whose M1 pins are cut back (scripts/metal_eco_pins.py), so that no new via's M1 cover
# reaches past a pin along it; a via set off a pin's middle is found after the splice (scripts/metal_eco_pin_vias.py).
# The checks read the kit's views. A rule marker or an off-pin via that an attempt leaves is blocked on its layer for
# the next attempts, with the same pins: on Q2, taking another pin as well moved a corner spacing to the new pin.
# Since the router sets a via on a pin without regard to a blocked box, a new via on a pin at such a marker also
# takes that place out of the pin, in a session-only copy of that instance's view (flow/metal_eco_route.tcl), and a
# branch via that the router set on the same via of its net's kept wiring is left out at the splice. A
# branch whose via lands off a pin's middle takes another pin of its net, since the pin's own via crowds it.
# The session runs in openroad: laypnr's router counted 91,928 violations among the held wiring and stopped after
# 0 rounds, so it could neither repair nor judge a new branch. The router does not hold a branch to every rule
# against held wiring (corner spacing among them), so the spliced layout is checked again with every net as it is.
# A branch left with a router violation is routed again to another pin of its net. Where no attempt is clean, the one
# with the fewest router violations, and then the fewest rule markers, is kept; up to METAL_ECO_REPAIR_ROUNDS rounds
# then route only its faulty branches again, with its clean branches held as wiring of their nets and the faulty
# nets joined at other pins of their kept wiring in turn (scripts/metal_eco_repair.py), and a round with fewer
# faults is kept. The faults of the kept result are listed
# in route_misses.txt, which the report shows.
METAL_ECO_ROUTE_ROUNDS = 40

# Cell views for the routing session alone, with M1 pins cut back to where a new via keeps M1 as it is
METAL_ECO_ROUTE_LEF_DIR = $(METAL_ECO)/route_lef
METAL_ECO_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_ECO_ROUTE_LEFS = $(METAL_ECO_TECH_LEF) $(addprefix $(METAL_ECO_ROUTE_LEF_DIR)/,$(notdir $(METAL_ECO_CELL_LEFS))) \
	$(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(PLATFORM_COPY)/lef/fakeregfile_32x46.lef

$(METAL_ECO_ROUTE_LEF_DIR)/stamp: $(METAL_ECO_CELL_LEFS) $(METAL_ECO_TECH_LEF) scripts/metal_eco_pins.py
	rm -rf $(METAL_ECO_ROUTE_LEF_DIR)
	$(PYTHON) scripts/metal_eco_pins.py --tech-lef $(METAL_ECO_TECH_LEF) --lef $(METAL_ECO_CELL_LEFS) \
		--out $(METAL_ECO_ROUTE_LEF_DIR)
	touch $@
METAL_ECO_ROUTE_ATTEMPTS = 8
METAL_ECO_DEF = $(METAL_ECO_LAYOUT)/tlp_order_eco.def
METAL_ECO_NETLIST = $(METAL_ECO_LAYOUT)/tlp_order_eco.v

metal-eco-route: $(METAL_ECO_DEF)

# One routing session. Arguments: patched DEF, request, routed DEF, log name. A session whose router finds no access
# point on a pin with places kept off ends with exit code 3, and runs again without those places.
define metal_eco_session
ECO_LEFS="$(METAL_ECO_ROUTE_LEFS)" ECO_PATCHED_DEF=$(1) ECO_REQUEST=$(2) ECO_BLOCKED=$(METAL_ECO_LAYOUT)/blocked.txt \
	ECO_PIN_BLOCKS=$(METAL_ECO_LAYOUT)/pin_blocked.txt ECO_ROUTE_DRC=$(METAL_ECO_LAYOUT)/route_drc_raw.rpt \
	ECO_ROUTED_DEF=$(3) ECO_ROUTE_ROUNDS=$(METAL_ECO_ROUTE_ROUNDS) $(METAL_ECO_OPENROAD) flow/metal_eco_route.tcl \
	> $(METAL_ECO_LAYOUT)/$(4).log 2>&1; status=$$?; \
if [ $$status -eq 3 ]; then \
	echo "metal-eco-route: $(4): no access point on a pin with places kept off; routed again without them"; \
	ECO_LEFS="$(METAL_ECO_ROUTE_LEFS)" ECO_PATCHED_DEF=$(1) ECO_REQUEST=$(2) ECO_BLOCKED=$(METAL_ECO_LAYOUT)/blocked.txt \
		ECO_PIN_BLOCKS=/dev/null ECO_ROUTE_DRC=$(METAL_ECO_LAYOUT)/route_drc_raw.rpt \
		ECO_ROUTED_DEF=$(3) ECO_ROUTE_ROUNDS=$(METAL_ECO_ROUTE_ROUNDS) $(METAL_ECO_OPENROAD) flow/metal_eco_route.tcl \
		>> $(METAL_ECO_LAYOUT)/$(4).log 2>&1; status=$$?; \
fi; \
test $$status -eq 0 || { tail -5 $(METAL_ECO_LAYOUT)/$(4).log; exit 1; }
endef

# Count the router's violations of a routing session, less those of a branch against the session's blocked boxes or
# its own net's kept wiring alone, which the spliced layout does not have as faults (scripts/metal_eco_router_report.py);
# its rule check judges those places. On Q2, attempts 4 and 8 of Run 39 were clean in the spliced layout and its
# rule check, but lost to a result with one corner spacing, since the router had reported a short and a spacing of
# two branches against blocked boxes.
# Arguments: label for the log, the session's request. Sets the shell's violations.
define metal_eco_router_count
$(PYTHON) scripts/metal_eco_router_report.py --report $(METAL_ECO_LAYOUT)/route_drc_raw.rpt \
	--blocked $(METAL_ECO_LAYOUT)/blocked.txt --request $(2) --out $(METAL_ECO_LAYOUT)/route_drc.rpt \
	--set-aside $(METAL_ECO_LAYOUT)/route_blocked.rpt > $(METAL_ECO_LAYOUT)/router_report_$(1).log; \
test $$? -le 1 || { cat $(METAL_ECO_LAYOUT)/router_report_$(1).log; exit 1; }; \
violations=$$(grep -c "violation type" $(METAL_ECO_LAYOUT)/route_drc.rpt)
endef

# Splice a routing session's branches, check the result and count its faults
# Arguments: routed DEF, summary of the branches, label for the logs. Sets the shell's markers and faults.
define metal_eco_judge
$(PYTHON) scripts/metal_eco_splice.py --tech-lef $(METAL_ECO_TECH_LEF) --start $(METAL_ECO_START_DEF) \
	--patched $< --routed $(1) --summary $(2) \
	--edits $(METAL_ECO_EDITS) --out $@.part --report $(METAL_ECO_LAYOUT)/splice.json \
	--boxes $(METAL_ECO_LAYOUT)/check_boxes.txt --pin-vias $(METAL_ECO_LAYOUT)/pin_vias.txt \
	> $(METAL_ECO_LAYOUT)/splice.log 2>&1 || { cut -c1-240 $(METAL_ECO_LAYOUT)/splice.log; exit 1; }; \
openroad -python -exit scripts/metal_eco_pin_vias.py --lef $(METAL_ECO_LEFS) --def $@.part \
	--vias $(METAL_ECO_LAYOUT)/pin_vias.txt --out $(METAL_ECO_LAYOUT)/pin_vias.rpt \
	> $(METAL_ECO_LAYOUT)/pin_vias_$(3).log 2>&1; \
test $$? -le 1 || { tail -5 $(METAL_ECO_LAYOUT)/pin_vias_$(3).log; exit 1; }; \
rm -f $(METAL_ECO_LAYOUT)/markers.rpt.*; \
ECO_LEFS="$(METAL_ECO_LEFS)" ECO_DEF=$@.part ECO_BOXES=$(METAL_ECO_LAYOUT)/check_boxes.txt \
	ECO_MARKERS=$(METAL_ECO_LAYOUT)/markers.rpt $(METAL_ECO_OPENROAD) flow/metal_eco_check.tcl \
	> $(METAL_ECO_LAYOUT)/check_$(3).log 2>&1 || { tail -5 $(METAL_ECO_LAYOUT)/check_$(3).log; exit 1; }; \
$(PYTHON) scripts/metal_eco_markers.py --markers $(METAL_ECO_LAYOUT)/markers.rpt \
	--boxes $(METAL_ECO_LAYOUT)/check_boxes.txt --splice $(METAL_ECO_LAYOUT)/splice.json \
	--out $(METAL_ECO_LAYOUT)/markers.rpt --blocked $(METAL_ECO_LAYOUT)/blocked.txt \
	--extra $(METAL_ECO_LAYOUT)/pin_vias.rpt --pin-vias $(METAL_ECO_LAYOUT)/pin_vias.txt \
	--pin-blocked $(METAL_ECO_LAYOUT)/pin_blocked.txt > $(METAL_ECO_LAYOUT)/markers_$(3).log; \
test $$? -le 1 || { cat $(METAL_ECO_LAYOUT)/markers_$(3).log; exit 1; }; \
markers=$$(grep -c "violation type" $(METAL_ECO_LAYOUT)/markers.rpt); \
cat $(METAL_ECO_LAYOUT)/route_drc.rpt $(METAL_ECO_LAYOUT)/markers.rpt > $(METAL_ECO_LAYOUT)/faults.rpt; \
faults=$$((1000 * violations + markers))
endef

# Keep a result that has fewer faults than the best so far
# Arguments: routed DEF, label
define metal_eco_keep_best
if [ -z "$$best" ] || [ $$faults -lt $$best ]; then \
	best=$$faults; \
	for file in splice.json splice.log faults.rpt summary.json request.tcl; do \
		cp $(METAL_ECO_LAYOUT)/$$file $(METAL_ECO_LAYOUT)/best.$$file; \
	done; \
	cp $(1) $(METAL_ECO_LAYOUT)/best.routed.def; \
	mv $@.part $(METAL_ECO_LAYOUT)/best.def; \
	echo "$(2): $$violations router violations, $$markers rule markers" > $(METAL_ECO_LAYOUT)/best.summary; \
fi
endef

# Rounds that route again only the branches with faults, with every clean branch of the best result held
METAL_ECO_REPAIR_ROUNDS = 3

$(METAL_ECO_DEF): $(METAL_ECO_LAYOUT)/patched.def flow/metal_eco_route.tcl flow/metal_eco_check.tcl \
		scripts/metal_eco_splice.py scripts/metal_eco_markers.py scripts/metal_eco_pin_vias.py \
		scripts/metal_eco_repair.py scripts/metal_eco_router_report.py $(METAL_ECO_ROUTE_LEF_DIR)/stamp
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,route_start)
	rm -f $@ $(METAL_ECO_LAYOUT)/best.* $(METAL_ECO_LAYOUT)/blocked.txt $(METAL_ECO_LAYOUT)/repair_* \
		$(METAL_ECO_LAYOUT)/router_report_* $(METAL_ECO_LAYOUT)/pin_blocked.txt
	best=""; \
	for attempt in $$(seq 1 $(METAL_ECO_ROUTE_ATTEMPTS)); do \
		if [ $$attempt -gt 1 ]; then \
			cat $(METAL_ECO_LAYOUT)/route_drc.rpt $(METAL_ECO_LAYOUT)/pin_vias.rpt > $(METAL_ECO_LAYOUT)/retry.rpt; \
			$(metal_eco_patch) --retry $(METAL_ECO_LAYOUT)/retry.rpt > $(METAL_ECO_LAYOUT)/patch_$$attempt.log 2>&1 \
				|| { tail -5 $(METAL_ECO_LAYOUT)/patch_$$attempt.log; exit 1; }; \
			grep "another attempt" $(METAL_ECO_LAYOUT)/patch_$$attempt.log | cut -c1-240; \
		fi; \
		$(call metal_eco_session,$<,$(METAL_ECO_LAYOUT)/request.tcl,$(METAL_ECO_LAYOUT)/routed.def,route_$$attempt); \
		$(call metal_eco_router_count,$$attempt,$(METAL_ECO_LAYOUT)/request.tcl); \
		$(call metal_eco_judge,$(METAL_ECO_LAYOUT)/routed.def,$(METAL_ECO_LAYOUT)/summary.json,$$attempt); \
		echo "metal-eco-route: attempt $$attempt, $$violations router violations, $$markers rule markers on changed nets"; \
		$(call metal_eco_keep_best,$(METAL_ECO_LAYOUT)/routed.def,attempt $$attempt); \
		test $$faults -eq 0 && break; \
	done; \
	for round in $$(seq 1 $(METAL_ECO_REPAIR_ROUNDS)); do \
		test $$best -eq 0 && break; \
		openroad -python -exit scripts/metal_eco_repair.py base --best $(METAL_ECO_LAYOUT)/best.def --patched $< \
			--summary $(METAL_ECO_LAYOUT)/best.summary.json --faults $(METAL_ECO_LAYOUT)/best.faults.rpt \
			--request $(METAL_ECO_LAYOUT)/best.request.tcl --out $(METAL_ECO_LAYOUT)/repair_base.def \
			--request-out $(METAL_ECO_LAYOUT)/repair_request.tcl --lef $(METAL_ECO_LEFS) --round $$round \
			> $(METAL_ECO_LAYOUT)/repair_base_$$round.log 2>&1 \
			|| { tail -5 $(METAL_ECO_LAYOUT)/repair_base_$$round.log; exit 1; }; \
		grep "^metal_eco_repair" $(METAL_ECO_LAYOUT)/repair_base_$$round.log | cut -c1-240; \
		$(call metal_eco_session,$(METAL_ECO_LAYOUT)/repair_base.def,$(METAL_ECO_LAYOUT)/repair_request.tcl,$(METAL_ECO_LAYOUT)/repair_routed.def,repair_route_$$round); \
		$(call metal_eco_router_count,repair_$$round,$(METAL_ECO_LAYOUT)/repair_request.tcl); \
		$(PYTHON) scripts/metal_eco_repair.py merge --best-routed $(METAL_ECO_LAYOUT)/best.routed.def \
			--round-routed $(METAL_ECO_LAYOUT)/repair_routed.def --request $(METAL_ECO_LAYOUT)/repair_request.tcl \
			--out $(METAL_ECO_LAYOUT)/repair_merged.def || exit 1; \
		cp $(METAL_ECO_LAYOUT)/best.summary.json $(METAL_ECO_LAYOUT)/summary.json; \
		cp $(METAL_ECO_LAYOUT)/best.request.tcl $(METAL_ECO_LAYOUT)/request.tcl; \
		$(call metal_eco_judge,$(METAL_ECO_LAYOUT)/repair_merged.def,$(METAL_ECO_LAYOUT)/summary.json,repair_$$round); \
		echo "metal-eco-route: repair round $$round, $$violations router violations, $$markers rule markers on changed nets"; \
		$(call metal_eco_keep_best,$(METAL_ECO_LAYOUT)/repair_merged.def,repair round $$round); \
		rm -f $@.part; \
	done; \
	for file in splice.json splice.log summary.json request.tcl; do \
		mv $(METAL_ECO_LAYOUT)/best.$$file $(METAL_ECO_LAYOUT)/$$file; \
	done; \
	{ cat $(METAL_ECO_LAYOUT)/best.summary; cat $(METAL_ECO_LAYOUT)/best.faults.rpt; } > $(METAL_ECO_LAYOUT)/route_misses.txt; \
	echo "metal-eco-route: kept $$(cat $(METAL_ECO_LAYOUT)/best.summary)"; cut -c1-240 $(METAL_ECO_LAYOUT)/splice.log; \
	mv $(METAL_ECO_LAYOUT)/best.def $@
	touch $@
	@$(call metal_eco_clock,route_end)

# Netlist of the ECO layout
$(METAL_ECO_NETLIST): $(METAL_ECO_DEF) flow/metal_eco_netlist.tcl
	ECO_LEFS="$(METAL_ECO_LEFS)" ECO_DEF=$< ECO_NETLIST=$@ $(METAL_ECO_OPENROAD) flow/metal_eco_netlist.tcl \
		> $(METAL_ECO_LAYOUT)/netlist.log 2>&1 || { tail -5 $(METAL_ECO_LAYOUT)/netlist.log; exit 1; }

# GDS by the flow's own merge step, on a variant whose final DEF is the ECO layout
METAL_ECO_FLOW = $(METAL_ECO_WORK)/flow
METAL_ECO_VARIANT = metal_eco
METAL_ECO_RESULTS = $(CURDIR)/$(METAL_ECO_FLOW)/results/asap7/tlp_order/$(METAL_ECO_VARIANT)
METAL_ECO_GDS = $(METAL_ECO_RESULTS)/6_final.gds

metal-eco-gds: $(METAL_ECO_GDS)

$(METAL_ECO_GDS): $(METAL_ECO_DEF)
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,gds_start)
	rm -rf $(METAL_ECO_FLOW)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_FLOW)/logs/asap7/tlp_order/$(METAL_ECO_VARIANT)
	cp $< $(METAL_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(METAL_ECO_FLOW) FLOW_VARIANT=$(METAL_ECO_VARIANT) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) \
		do-gds > $(METAL_ECO_WORK)/gds.log 2>&1 || { tail -20 $(METAL_ECO_WORK)/gds.log; exit 1; }
	test -s $@
	@$(call metal_eco_clock,gds_end)

# Layers on which a shape changed, from the project's GDS comparison
# A comparison that ran and found a shape outside the allowed layers is a miss, which the report names; one that
# could not run stops the stage.
METAL_ECO_ALLOWED = V1 M2 V2 M3 V3 M4

metal-eco-compare: $(METAL_ECO_WORK)/gds_diff.log

$(METAL_ECO_WORK)/gds_diff.log: $(METAL_ECO_GDS) $(METAL_ECO_START)/stamp
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,compare_start)
	@test -f scripts/gds_layer_diff.py || { echo "metal-eco-compare: scripts/gds_layer_diff.py is missing"; exit 1; }
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(METAL_ECO_START)/6_final.gds $(METAL_ECO_GDS) \
		--layer-map $(PLATFORM_COPY)/KLayout/asap7.lyt --allowed "$(METAL_ECO_ALLOWED)" > $@.part 2>&1; status=$$?; \
		grep "changed layers\|PASS\|FAIL\|ERROR" $@.part; test $$status -le 1 || exit $$status
	mv $@.part $@
	@$(call metal_eco_clock,compare_end)

# Timing at SS, TT and FF in both modes, a session each, with sign-off's extraction; the start is timed once
# Sign-off names one rules file for all three corners, so the first session extracts and the others read its SPEF.
METAL_ECO_CORNERS = SS TT FF
METAL_ECO_MODES = func shift

# Arguments: DEF, folder, corner, mode, file of the changed nets or nothing
define metal_eco_timing_session
	ECO_CORNER=$(3) ECO_MODE=$(4) ECO_LEFS="$(METAL_ECO_LEFS)" ECO_LIBS="$(call metal_eco_libs,$(3))" ECO_DEF=$(1) \
		ECO_VIA_RC=$(PLATFORM_COPY)/setRC.tcl ECO_RCX=$(PLATFORM_COPY)/rcx_patterns.rules ECO_SPEF=$(2)/extracted.spef \
		ECO_SDC=flow/constraints/$(4).sdc ECO_SUMMARY=$(2)/$(4)_$(3).tsv ECO_NETS=$(5) \
		$(METAL_ECO_OPENROAD) flow/metal_eco_timing.tcl > $(2)/$(4)_$(3).log 2>&1 \
		|| { tail -20 $(2)/$(4)_$(3).log; exit 1; }; grep "^metal_eco_timing" $(2)/$(4)_$(3).log

endef

$(METAL_ECO_START)/timing/stamp: $(METAL_ECO_START)/stamp flow/metal_eco_timing.tcl
	rm -rf $(METAL_ECO_START)/timing
	mkdir -p $(METAL_ECO_START)/timing
	$(foreach corner,$(METAL_ECO_CORNERS),$(foreach mode,$(METAL_ECO_MODES),$(call metal_eco_timing_session,$(METAL_ECO_START_DEF),$(METAL_ECO_START)/timing,$(corner),$(mode),)))
	touch $@

metal-eco-timing: $(METAL_ECO_WORK)/timing/stamp

$(METAL_ECO_WORK)/timing/stamp: $(METAL_ECO_DEF) $(METAL_ECO_START)/timing/stamp flow/metal_eco_timing.tcl
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,timing_start)
	rm -rf $(METAL_ECO_WORK)/timing
	mkdir -p $(METAL_ECO_WORK)/timing
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(METAL_ECO_LAYOUT)/splice.json"))["changed_nets"]))' \
		> $(METAL_ECO_WORK)/timing/changed_nets.txt
	$(foreach corner,$(METAL_ECO_CORNERS),$(foreach mode,$(METAL_ECO_MODES),$(call metal_eco_timing_session,$(METAL_ECO_DEF),$(METAL_ECO_WORK)/timing,$(corner),$(mode),$(METAL_ECO_WORK)/timing/changed_nets.txt)))
	touch $@
	@$(call metal_eco_clock,timing_end)

# Proof of the patched netlist against the changed RTL, with the equivalence check's reading of the RTL and its job
# A proof that finds a difference is a miss, which the report names; one that ends without an answer stops the stage.
# The unused spares come off the copy of the netlist: their outputs drive nothing, and the spare flops' data is tied,
# so they hold no state that the functional mode can see.
METAL_ECO_EQUIV = $(METAL_ECO_WORK)/equiv
METAL_ECO_RTL = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_ECO_DESIGN)"))["files"]))' 2>/dev/null))

metal-eco-equivalence: $(METAL_ECO_EQUIV)/stamp

$(METAL_ECO_EQUIV)/stamp: $(METAL_ECO_NETLIST) $(METAL_ECO_WORK)/sources.stamp tools/eqcheck_placed.yaml.in
	@mkdir -p $(METAL_ECO_WORK) && $(call metal_eco_clock,equivalence_start)
	rm -rf $(METAL_ECO_EQUIV)
	mkdir -p $(METAL_ECO_EQUIV)/in
	$(call equiv_read,$(METAL_ECO_RTL),$(METAL_ECO_EQUIV)/in/reference.v,delete -port tlp_order/scan_out;,)
	$(PYTHON) scripts/metal_eco_netlist_copy.py --netlist $(METAL_ECO_NETLIST) --edits $(METAL_ECO_EDITS) \
		--out $(METAL_ECO_EQUIV)/in/placed.v
	$(call equiv_job,tools/eqcheck_placed.yaml.in,$(METAL_ECO_EQUIV)/job.yaml,$(EQUIV_CELL_LIBS))
	$(call equiv_run,$(METAL_ECO_EQUIV),0,Verdict: EQUIVALENT) || grep -q "Verdict: .* (exit 1)" \
		$(METAL_ECO_EQUIV)/run.log
	touch $@
	@$(call metal_eco_clock,equivalence_end)

# The report, and the whole stage
METAL_ECO_REPORT = $(METAL_ECO_WORK)/report.rst

metal-eco-report: $(METAL_ECO_REPORT)

$(METAL_ECO_REPORT): $(METAL_ECO_WORK)/timing/stamp $(METAL_ECO_WORK)/gds_diff.log $(METAL_ECO_EQUIV)/stamp \
		scripts/metal_eco_report.py
	$(PYTHON) scripts/metal_eco_report.py --change $(ECO_CHANGE) --work $(METAL_ECO_WORK) \
		--start-timing $(METAL_ECO_START)/timing --corners $(METAL_ECO_CORNERS) --modes $(METAL_ECO_MODES) --out $@

# The stage ends with an error where its report names a miss, after the result and the report are written
metal-eco: $(METAL_ECO_REPORT)
	@cat $(METAL_ECO_REPORT)
	@! grep -q "^The ECO layout misses" $(METAL_ECO_REPORT) || { echo "metal-eco: $(ECO_CHANGE) misses a target"; exit 1; }
