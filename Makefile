# tlp_order build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Release 1.0's RTL, read from its commit for the checks that must fail on it, before the includes that use it
RELEASE_1_0 = 88a94cb
RELEASE_1_0_RTL = $(BUILD)/release_1_0_rtl
RELEASE_1_0_RTL_STAMP = $(RELEASE_1_0_RTL)/stamp

include tools/tools.mk
include tools/views.mk
include tools/dft.mk
include tools/eco_qualification.mk
include tools/metal_eco.mk
include tools/eco.mk
include tools/eco_timing.mk
include tools/equivalence.mk
include tools/formal.mk
include tools/directed.mk

CONFIG = signoff/tlp_order.toml
FINAL_DEF = $(FLOW_WORK)/tlp_order_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
LAYOUT_SCRIPT = openroad -python -exit

.PHONY: all ci check-make check-design check-bench-1.25 check-reference check-early check-floorplan check-cases check-layout model \
	proofs handshake-mutants bench-on-1.0-fails signoff release release-1.0 release-1.1 release-2.0 release-2.1 clean ir-drain footprint \
	footprint-check

all: place

# Sources, bench, coverage and mutants
check-design: platform
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# The whole bench with clk_core at release 1.1's period, on a copy of the design description
SLOW_PERIOD = 1.25
BENCH_SLOW = $(BUILD)/bench_slow

check-bench-1.25: platform design.json scripts/bench_period.py
	$(PYTHON) scripts/bench_period.py --design design.json --config $(CONFIG) --period $(SLOW_PERIOD) --out $(BENCH_SLOW)
	signoff run $(BENCH_SLOW)/$(notdir $(CONFIG)) --only design,bench --out $(BUILD)/signoff_bench_slow

# Constraints and taps on the placed design
check-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Floorplan and scan settings of the placed design
# The check takes its listed misses from the pending list's floorplan-* rows, runs them and fails any that passes.
check-floorplan: $(PLACED_DEF)
	$(LAYOUT_SCRIPT) scripts/check_floorplan.py --stage global --def $(PLACED_DEF) --config flow/config.mk \
		--signoff signoff/tlp_order.sources.toml --pending tb/pending

# Own checks seen to fail on their bad inputs
check-cases: platform
	$(PYTHON) tests/expect_failures.py

# Every file that a rule needs has a rule or is committed, and the README's make commands run through make -n -j3
# from an empty build folder
MAKE_GOALS = ci final signoff release proofs check-bench-1.25 check-views ir-drain footprint-check rtl-equivalence \
	endpoints eco-q-rtl directed directed-bad runs/spare_map.png model

check-make:
	$(PYTHON) scripts/check_make_graph.py --dry-run $(MAKE_GOALS)

# Continuous integration, the README's test command
ci: check-make check-cases check-design check-bench-1.25 check-reference directed directed-bad place equivalence equivalence-bad mutant-equivalence \
	mutant-equivalence-bad check-early check-floorplan $(DFT_DIR)/scan_netlist.v $(SYNTH_NETLIST) $(CELL_MODELS)
	$(call scan_sim,$(DFT_DIR)/scan_netlist.v)
	$(call reset_sim,$(SYNTH_NETLIST))

$(DFT_DIR)/scan_netlist.v: $(PLACED_DEF)
	mkdir -p $(dir $@)
	$(LAYOUT_SCRIPT) scripts/write_netlist.py --def $(PLACED_DEF) --config flow/config.mk --out $@

scan-sim: $(DFT_DIR)/scan_netlist.v

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -f model/model.mk

# Own checks on the routed layout
check-layout: platform $(FINAL_DEF) $(FINAL_GDS) $(FLOW_RESULTS)/6_final.v $(CELL_MODELS)
	$(LAYOUT_SCRIPT) scripts/check_floorplan.py --stage detailed --def $(FINAL_DEF) --config flow/config.mk \
		--signoff signoff/tlp_order.sources.toml --pending tb/pending
	$(LAYOUT_SCRIPT) scripts/m7_strap_share.py --def $(FINAL_DEF) --config flow/config.mk
	$(LAYOUT_SCRIPT) scripts/slvt_share.py --def $(FINAL_DEF) --config flow/config.mk
	$(LAYOUT_SCRIPT) scripts/spare_cells.py --def $(FINAL_DEF) --config flow/config.mk --budget
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(FINAL_GDS) --layer-map $(PLATFORM_COPY)/KLayout/asap7.lyt
	$(call scan_sim,$(FLOW_RESULTS)/6_final.v)
	$(call reset_sim,$(FLOW_RESULTS)/6_final.v)

# Static drop on the bench's posted-drain window, reported beside sign-off's figure of the steady window
IR_DRAIN = $(BUILD)/ir_drain

define ir_drain
	$(PYTHON) scripts/power_window.py --config $(CONFIG) --from-ns posted_drain_start_ns --to-ns posted_drain_end_ns \
		--out $(IR_DRAIN)
	signoff run $(IR_DRAIN)/$(notdir $(CONFIG)) --only power,ir --out $(BUILD)/signoff_ir_drain
endef

ir-drain: platform $(FINAL_DEF) scripts/power_window.py
	$(ir_drain)

# Footprint of release 1.1, the start of sign-off's frozen check
# make footprint writes the extract from release 1.1's final DEF rebuilt by make release-1.1, and make
# footprint-check shows that the committed extract is what that DEF gives.
RELEASE_1_1_DEF = $(BUILD)/releases/1.1/build/eco/flow/tlp_order_final.def
FOOTPRINT = signoff/tlp_order_1_1_footprint.def
FOOTPRINT_SOURCE = release 1.1's final DEF, rebuilt from commit $(RELEASE_1_1) by make release-1.1
FOOTPRINT_ARGS = --def $(RELEASE_1_1_DEF) --config flow/config.mk --source "$(FOOTPRINT_SOURCE)"

footprint: platform
	$(LAYOUT_SCRIPT) scripts/footprint.py $(FOOTPRINT_ARGS) --out $(FOOTPRINT)

footprint-check: platform
	$(LAYOUT_SCRIPT) scripts/footprint.py $(FOOTPRINT_ARGS) --check $(FOOTPRINT)

# Release 1.0's RTL, read from its commit
$(RELEASE_1_0_RTL_STAMP):
	rm -rf $(RELEASE_1_0_RTL)
	mkdir -p $(RELEASE_1_0_RTL)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_1_0_RTL)
	touch $@

# Handshake and CTRL crossing mutants, each killed by the bench at both clk_core periods or proved equivalent
# Mutants 05 and 12 survive the bench and are proved equal at every port by handshake-mutant-proofs.
CORE_PERIOD = 1.111
HANDSHAKE_MUTANTS_WORK = $(BUILD)/handshake_mutants

handshake-mutants: scripts/eco_mutants.py $(wildcard tests/eco_mutants/*.patch) handshake-mutant-proofs
	$(PYTHON) scripts/eco_mutants.py --source . --mutants tests/eco_mutants --work $(HANDSHAKE_MUTANTS_WORK) \
		--periods $(CORE_PERIOD) $(SLOW_PERIOD) --proved 05 12 --proof "make handshake-mutant-proofs"

# The bench on release 1.0's RTL, which has to fail the hresetn read sweep at 2 hclk
OLD_RTL_BENCH = $(BUILD)/bench_on_1_0
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/ICGx5_ASAP7_75t_L.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeregfile_32x46.sv"] + d["bench"]["files"]))')

# Release 1.0's own file list and models, with this testbench
OLD_RTL_SOURCES = $(shell git show $(RELEASE_1_0):design.json | $(PYTHON) -c 'import json, sys; d = json.load(sys.stdin); \
	print(" ".join(d["files"] + ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeregfile_64x64.sv", \
	"rtl/models/fakeregfile_32x46.sv"]))') $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench-on-1.0-fails: $(RELEASE_1_0_RTL_STAMP)
	rm -rf $(OLD_RTL_BENCH)
	mkdir -p $(OLD_RTL_BENCH)
	cp -r $(RELEASE_1_0_RTL)/rtl tb $(OLD_RTL_BENCH)/
	cd $(OLD_RTL_BENCH) && verilator --binary --timing -Wno-fatal -j 4 --top-module tlp_order_tb -Mdir obj -o bench \
		$(OLD_RTL_SOURCES) > build.log 2>&1
	$(OLD_RTL_BENCH)/obj/bench +test=resets +verilator+rand+reset+2 +verilator+seed+11 +period_ns=1.25 \
		> $(OLD_RTL_BENCH)/resets.log || true
	grep -q "^BENCH FAIL" $(OLD_RTL_BENCH)/resets.log
	grep "hclk at 2.10 clk_core periods: first read after hresetn in cycle 2 of a read, pass 0, gives 0" \
		$(OLD_RTL_BENCH)/resets.log

# Own proofs and mutant runs of the read handshake, the queue and the counter gates, outside CI for their time
proofs: handshake-proof handshake-proof-bad handshake-mutant-proofs handshake-mutant-proofs-bad handshake-mutants \
	bench-on-1.0-fails queue-term-proof queue-term-proof-bad counter-gate-proof counter-gate-proof-bad

# Whole sign-off from a clean checkout: layout, own checks, proofs and views, then signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

# The posted-drain window's drop runs after the whole run, since two sign-off runs side by side pass the memory.
# The prerequisites wait for the layout stages whose files they read, so that make -j3 signoff can start from a
# clean checkout.
signoff: final check-layout proofs check-views check-bench-1.25 scripts/power_window.py
	signoff run $(CONFIG) --out $(BUILD)/signoff/tlp_order $(SIGNOFF_ARGS)
	$(ir_drain)

# Release bars on the build that make signoff judged, with nothing pending
release:
	signoff run $(CONFIG) --release --out $(BUILD)/signoff/release

# Earlier releases, each rebuilt and judged by its own commit's make signoff and release run in a checkout under build/
# No lock lies beside such a checkout, so sign-off's lock check has nothing to compare there.
RELEASE_1_1 = eb90cff
RELEASE_2_0 = 817b7aa
RELEASE_2_1 = e387bd3

# Arguments: release, commit, the make commands that its README gives, one make call each.
define release_rebuild
	rm -rf $(BUILD)/releases/$(1)
	mkdir -p $(BUILD)/releases
	git worktree prune
	git worktree add --detach $(BUILD)/releases/$(1) $(2)
	mkdir -p $(BUILD)/releases/$(1)/build
	cd $(BUILD)/releases/$(1) && for command in $(3); do \
		echo "release $(1): make $$command"; \
		$(MAKE) --no-print-directory $${command//+/ } || exit 1; \
	done

endef

release-1.0:
	$(call release_rebuild,1.0,$(RELEASE_1_0),signoff release)

release-1.1:
	$(call release_rebuild,1.1,$(RELEASE_1_1),eco-final -j3+signoff release)

release-2.0:
	$(call release_rebuild,2.0,$(RELEASE_2_0),final -j3+signoff release)

release-2.1:
	$(call release_rebuild,2.1,$(RELEASE_2_1),final -j3+signoff release)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/dft $(BUILD)/platform $(BUILD)/signoff*

# Pictures for the README and the integration notes: the routed block by kind of cell, its spare cells, and the
# placed block by unit
runs/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(FINAL_DEF) --config flow/config.mk --out $@ --color-by kind --width 640

runs/spare_map.png: $(FINAL_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(FINAL_DEF) --config flow/config.mk --out $@ --color-by spare --width 1200

runs/layout_units.png: $(PLACED_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(PLACED_DEF) --config flow/config.mk --out $@ --color-by unit --width 1200

# Workload trace of the testbench judged by the reference model
REFERENCE_DIR = $(BUILD)/reference

$(REFERENCE_DIR)/obj/bench: design.json $(BENCH_SOURCES)
	mkdir -p $(REFERENCE_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tlp_order_tb -Mdir $(REFERENCE_DIR)/obj -o bench \
		$(BENCH_SOURCES) > $(REFERENCE_DIR)/build.log 2>&1

check-reference: $(REFERENCE_DIR)/obj/bench
	$(REFERENCE_DIR)/obj/bench +test=workload +trace +period_ns=$(CORE_PERIOD) > $(REFERENCE_DIR)/workload.log
	grep -q "^BENCH PASS" $(REFERENCE_DIR)/workload.log
	sed -n 's/^TRACE //p' $(REFERENCE_DIR)/workload.log > $(REFERENCE_DIR)/workload.trace
	$(PYTHON) model/reference.py $(REFERENCE_DIR)/workload.trace --drained
