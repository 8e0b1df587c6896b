# tlp_order build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/views.mk
include tools/dft.mk
include tools/eco.mk
include tools/eco_timing.mk
include tools/equivalence.mk
include tools/formal.mk

CONFIG = signoff/tlp_order.toml
FINAL_DEF = $(FLOW_WORK)/tlp_order_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
LAYOUT_SCRIPT = openroad -python -exit

.PHONY: all eco-sources ci check-reference check-design check-early check-floorplan check-cases check-layout model signoff \
	signoff-1.0 release release-1.0 eco check-design-1.1 check-bench-1.111 check-layout-1.1 views-1.1 check-views-1.1 \
	eco-mutants eco-bench-1-0-fails eco-proofs clean

all: place

# Sources, bench, coverage and mutants
check-design:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# Constraints and taps on the placed design
check-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Floorplan and scan settings of the placed design
check-floorplan: $(PLACED_DEF)
	$(LAYOUT_SCRIPT) scripts/check_floorplan.py --stage global --def $(PLACED_DEF) --config flow/config.mk \
		--signoff signoff/tlp_order.sources.toml

# Own checks seen to fail on their bad inputs
check-cases: platform
	$(PYTHON) tests/expect_failures.py

# Continuous integration, the README's test command
ci: check-cases check-design-1.1 check-bench-1.111 check-reference place equivalence equivalence-bad mutant-equivalence-1.1 \
	mutant-equivalence-bad check-early check-floorplan
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(DFT_DIR)/scan_netlist.v
	$(MAKE) --no-print-directory reset-sim

$(DFT_DIR)/scan_netlist.v: $(PLACED_DEF)
	mkdir -p $(dir $@)
	$(LAYOUT_SCRIPT) scripts/write_netlist.py --def $(PLACED_DEF) --config flow/config.mk --out $@

scan-sim: $(DFT_DIR)/scan_netlist.v

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -f model/model.mk

# Own checks on the routed layout
check-layout: $(FINAL_DEF)
	$(LAYOUT_SCRIPT) scripts/check_floorplan.py --stage detailed --def $(FINAL_DEF) --config flow/config.mk \
		--signoff signoff/tlp_order.sources.toml
	$(LAYOUT_SCRIPT) scripts/m7_strap_share.py --def $(FINAL_DEF) --config flow/config.mk
	$(LAYOUT_SCRIPT) scripts/slvt_share.py --def $(FINAL_DEF) --config flow/config.mk
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(FINAL_GDS) --layer-map $(PLATFORM_COPY)/KLayout/asap7.lyt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory reset-sim

# Whole sign-off of release 1.0 from a clean checkout, with the hand-off views of the same layout
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-1.0: final check-layout views check-views
	signoff run $(CONFIG) --out $(BUILD)/signoff/tlp_order $(SIGNOFF_ARGS)

# Release bars on release 1.0's build that make signoff-1.0 judged
release-1.0:
	signoff run $(CONFIG) --release --out $(BUILD)/signoff/release

# Release 1.1: the functional change as patches on a copy of the frozen RTL and bench
# The frozen sources stay as they are, so that make still rebuilds release 1.0's layout, which the ECO starts from.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_STAMP = $(ECO_BUILD)/sources.stamp

eco-sources: $(ECO_STAMP)

$(ECO_DESIGN): $(ECO_STAMP) ;

# The copy is refreshed by content, so that a bench change leaves the RTL's dates, and synthesis, alone.
$(ECO_STAMP): design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard rtl/models/*.sv) scripts/eco_design.py
	rm -rf $(ECO_BUILD)/staging
	mkdir -p $(ECO_BUILD)/staging $(ECO_SRC)
	cp -r rtl tb $(ECO_BUILD)/staging/
	for patch in $(ECO_PATCHES); do \
		echo "eco-sources: $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_BUILD)/staging < $$patch || exit 1; \
	done
	rsync -r -c --delete $(ECO_BUILD)/staging/rtl $(ECO_BUILD)/staging/tb $(ECO_SRC)/
	$(PYTHON) scripts/eco_design.py --design design.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/design.json
	cmp -s $(ECO_BUILD)/design.json $(ECO_DESIGN) || cp $(ECO_BUILD)/design.json $(ECO_DESIGN)
	touch $@

include tools/eco_1_1.mk

# Release 1.1: the patched layout, its own checks and its whole sign-off
CONFIG_1_1 = signoff/tlp_order_1_1.toml
ECO_DFT = $(ECO_BUILD)/dft

# Release 1.0's flow owns the target eco (its margin ECO stage before the final step), so release 1.1's
# layout is made by eco-final.

# Sources, bench, coverage and mutants of the changed RTL
check-design-1.1: $(ECO_DESIGN)
	signoff run $(CONFIG_1_1) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_1_1

# Own checks on the patched layout, and the functional patch against the resynthesised netlist
check-layout-1.1: eco-final
	$(LAYOUT_SCRIPT) scripts/check_floorplan.py --stage detailed --def $(ECO_FINAL_DEF) --config flow/config.mk \
		--signoff signoff/tlp_order.sources.toml
	$(LAYOUT_SCRIPT) scripts/m7_strap_share.py --def $(ECO_FINAL_DEF) --config flow/config.mk
	$(LAYOUT_SCRIPT) scripts/slvt_share.py --def $(ECO_FINAL_DEF) --config flow/config.mk
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(ECO_RESULTS)/6_final.gds --layer-map $(PLATFORM_COPY)/KLayout/asap7.lyt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_LOG=$(ECO_DFT)/scan_sim.log
	$(MAKE) --no-print-directory reset-sim RESET_NETLIST=$(ECO_RESULTS)/6_final.v RESET_LOG=$(ECO_DFT)/reset_sim.log
	$(MAKE) --no-print-directory reset-sim RESET_NETLIST=$(ECO_SYNTH_NETLIST) RESET_LOG=$(ECO_DFT)/reset_sim_synth.log
	$(MAKE) --no-print-directory eco-verify eco-verify-bad

# Hand-off views of the patched layout, and their models against the block
ECO_VIEWS = FLOW_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_BUILD)/handoff VIEWS_WORK=$(ECO_BUILD)/handoff_work \
	PIN_ORDER=$(PIN_ORDER)

# check-views writes the views first, in the same make
views-1.1: eco-final
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

check-views-1.1: views-1.1

# Release 1.1's whole bench with clk_core at the 900 MHz grade's period, on a copy of the design description
CORE_PERIOD = 1.25
FAST_PERIOD = 1.111
BENCH_FAST = $(ECO_BUILD)/bench_fast

check-bench-1.111: $(ECO_DESIGN) scripts/bench_period.py
	$(PYTHON) scripts/bench_period.py --design $(ECO_DESIGN) --config $(CONFIG_1_1) --period $(FAST_PERIOD) \
		--out $(BENCH_FAST)
	signoff run $(BENCH_FAST)/$(notdir $(CONFIG_1_1)) --only design,bench --out $(BUILD)/signoff_bench_fast

# Mutants of the changed handshake and of the CTRL crossing on the patched copy, each killed by the bench at both
# clk_core periods or proved equivalent
# Mutants 05 and 12 survive the bench and are proved equal at every port by eco-mutant-proofs.
eco-mutants: $(ECO_STAMP) scripts/eco_mutants.py $(wildcard tests/eco_mutants/*.patch) eco-mutant-proofs
	$(PYTHON) scripts/eco_mutants.py --source $(ECO_SRC) --mutants tests/eco_mutants --work $(ECO_BUILD)/mutants \
		--periods $(CORE_PERIOD) $(FAST_PERIOD) --proved 05 12 --proof "make eco-mutant-proofs"

# Release 1.1's bench on release 1.0's RTL, which has to fail the hresetn read sweep at 2 hclk
ECO_OLD_BENCH = $(ECO_BUILD)/bench_on_1_0

eco-bench-1-0-fails: $(ECO_STAMP)
	rm -rf $(ECO_OLD_BENCH)
	mkdir -p $(ECO_OLD_BENCH)
	cp -r rtl $(ECO_SRC)/tb $(ECO_OLD_BENCH)/
	cd $(ECO_OLD_BENCH) && verilator --binary --timing -Wno-fatal -j 4 --top-module tlp_order_tb -Mdir obj -o bench \
		$(BENCH_SOURCES) > build.log 2>&1
	$(ECO_OLD_BENCH)/obj/bench +test=resets +verilator+rand+reset+2 +verilator+seed+11 +period_ns=1.25 \
		> $(ECO_OLD_BENCH)/resets.log || true
	grep -q "^BENCH FAIL" $(ECO_OLD_BENCH)/resets.log
	grep "hclk at 2.10 clk_core periods: first read after hresetn in cycle 2 of a read, pass 0, gives 0" \
		$(ECO_OLD_BENCH)/resets.log

# Own proofs and mutant runs of the changed handshake, outside CI for their time
eco-proofs: handshake-proof handshake-proof-bad eco-mutant-proofs eco-mutant-proofs-bad eco-mutants eco-bench-1-0-fails \
	mutant-equivalence-1.1

# Whole sign-off of release 1.1, the current release
signoff: eco-final check-layout-1.1 eco-proofs views-1.1 check-bench-1.111
	signoff run $(CONFIG_1_1) --out $(BUILD)/signoff/tlp_order_1_1 $(SIGNOFF_ARGS)

# Pictures of release 1.1 for the README: the routed block by kind of cell, and the cells that the ECO added
runs/layout.png: $(ECO_FINAL_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(ECO_FINAL_DEF) --config flow/config.mk --out $@ --color-by kind --width 640

runs/layout_changes.png: $(ECO_FINAL_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(ECO_FINAL_DEF) --config flow/config.mk --out $@ --color-by change \
		--width 1200 --changes $(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/eco_functional.rpt \
		$(ECO_FLOW_WORK)/reports/asap7/tlp_order/base/5_5_eco_timing.rpt

# Release bars on the build that make signoff judged, with nothing pending
release:
	signoff run $(CONFIG_1_1) --release --out $(BUILD)/signoff/release_1_1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/dft $(BUILD)/platform $(BUILD)/signoff*

# Picture of release 1.0's placed block by unit, for the README

runs/layout_units.png: $(PLACED_DEF) scripts/layout_picture.py
	$(LAYOUT_SCRIPT) scripts/layout_picture.py --def $(PLACED_DEF) --config flow/config.mk --out $@ --color-by unit --width 1200

# Workload trace of the testbench judged by the reference model
REFERENCE_DIR = $(BUILD)/reference
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeregfile_32x46.sv"] + d["bench"]["files"]))')

$(REFERENCE_DIR)/obj/bench: design.json $(BENCH_SOURCES)
	mkdir -p $(REFERENCE_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tlp_order_tb -Mdir $(REFERENCE_DIR)/obj -o bench \
		$(BENCH_SOURCES) > $(REFERENCE_DIR)/build.log 2>&1

check-reference: $(REFERENCE_DIR)/obj/bench
	$(REFERENCE_DIR)/obj/bench +test=workload +trace +period_ns=1.25 > $(REFERENCE_DIR)/workload.log
	grep -q "^BENCH PASS" $(REFERENCE_DIR)/workload.log
	sed -n 's/^TRACE //p' $(REFERENCE_DIR)/workload.log > $(REFERENCE_DIR)/workload.trace
	$(PYTHON) model/reference.py $(REFERENCE_DIR)/workload.trace --drained
