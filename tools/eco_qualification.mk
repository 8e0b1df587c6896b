# Qualification changes of release 2.1

PYTHON ?= python3
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

# Changes, each an RTL patch with a directed test in tests/eco
Q_PATCH_q1 = tests/cases/eco_q1_ido_parked.patch
Q_PATCH_q2 = tests/cases/eco_q2_starved_error.patch
Q_NAME_q1 = Q1
Q_NAME_q2 = Q2
Q_TESTS = q1 q2

Q_TEST ?= q1
Q_WORK ?= $(BUILD)/eco_qualification
Q_THREADS ?= 4
Q_SEED ?= 1

# Synthesis of a patched copy, into a folder of its own
Q_PLATFORM ?= $(BUILD)/platform
Q_SYNTH_DIR ?= $(Q_WORK)/synth_$(Q_TEST)
Q_SYNTH_NETLIST = $(Q_SYNTH_DIR)/tlp_order.v

# Netlist under test at gate level, and the verdict that it has to give
Q_NETLIST ?= $(Q_SYNTH_NETLIST)
Q_VERDICT ?= PASS
Q_GATE_LOG ?= $(Q_WORK)/gates_$(Q_TEST).log

Q_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
Q_MODELS = rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx5_ASAP7_75t_L.sv rtl/models/fakeregfile_64x64.sv \
	rtl/models/fakeregfile_32x46.sv
Q_BENCH = tb/tlp_order_tb_pkg.sv tb/tlp_ahb_master.sv
Q_CELL_MODELS = $(Q_WORK)/cells/asap7_cells.v

# Simulators
# Both take 1 ns/1 ps where a file sets no unit, since the AHB master's 100 ps drive skew rounds to 0 under a
# coarser default. The four-state RTL run leaves out the RTL's own assertions, which fire on the unknown state
# before the reset synchronizer has settled; the Verilator run keeps them.
Q_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(Q_THREADS)
Q_POPPY = poppy sim --timescale 1ns/1ps --threads $(Q_THREADS) --seed $(Q_SEED)

.PHONY: eco-q-rtl eco-q-gates eco-q-synth eco-q-copies

# Judge a finished run by its exit status and its verdict line
# Arguments: log, test name, verdict that has to come (PASS or FAIL)
q_judge = grep -E "^$(2): ERROR|^$(2) (PASS|FAIL)|Fatal|FATAL|%Error" $(1) | head -n 20; \
	if [ "$(3)" = PASS ]; then \
		test $$status -eq 0 && grep -q "^$(2) PASS" $(1); \
	else \
		test $$status -ne 0 && grep -q "^$(2) FAIL" $(1); \
	fi && echo "eco-q: $(1) gives $(3) as it has to" || { echo "eco-q: $(1) does not give $(3)"; exit 1; }

# Copy the RTL, released and patched
# A copy is made again whenever the RTL or a patch changes, so that a patch that no longer applies fails here.
$(Q_WORK)/rtl_%/stamp: $(wildcard rtl/*.sv rtl/models/*.sv) $(foreach test,$(Q_TESTS),$(Q_PATCH_$(test)))
	rm -rf $(Q_WORK)/rtl_$*
	mkdir -p $(Q_WORK)/rtl_$*
	cp -r rtl $(Q_WORK)/rtl_$*/
	$(if $(Q_PATCH_$*),patch -p1 --batch --forward -d $(Q_WORK)/rtl_$* < $(Q_PATCH_$*))
	touch $@

eco-q-copies: $(foreach copy,release $(Q_TESTS),$(Q_WORK)/rtl_$(copy)/stamp)

# Run one test on one RTL copy in both simulators
# Arguments: copy (release or a test), test, verdict that has to come
define q_rtl_run
	@echo "eco-q-rtl: $(2) on the $(1) RTL, has to $(3)"
	@cd $(Q_WORK)/rtl_$(1) && $(Q_VERILATOR) --top-module $(2)_tb -Mdir obj_$(2) -o bench -I$(CURDIR)/tests/eco \
		$(abspath $(Q_BENCH)) $(Q_RTL_FILES) $(abspath $(Q_MODELS)) $(CURDIR)/tests/eco/$(2)_tb.sv \
		> verilator_$(2).log 2>&1 || { tail -n 20 verilator_$(2).log; exit 1; }
	@$(Q_WORK)/rtl_$(1)/obj_$(2)/bench > $(Q_WORK)/rtl_$(1)/$(2)_verilator.log 2>&1; status=$$?; \
		$(call q_judge,$(Q_WORK)/rtl_$(1)/$(2)_verilator.log,$(Q_NAME_$(2)),$(3))
	@cd $(Q_WORK)/rtl_$(1) && $(Q_POPPY) --no-assert --top $(2)_tb -I$(CURDIR)/tests/eco $(abspath $(Q_BENCH)) \
		$(Q_RTL_FILES) $(abspath $(Q_MODELS)) $(CURDIR)/tests/eco/$(2)_tb.sv > $(2)_poppy.log 2>&1; status=$$?; \
		$(call q_judge,$(abspath $(Q_WORK))/rtl_$(1)/$(2)_poppy.log,$(Q_NAME_$(2)),$(3))

endef

# Both tests on their patched RTL, and each on the released RTL, where it has to fail
eco-q-rtl: eco-q-copies
	$(foreach test,$(Q_TESTS),$(call q_rtl_run,$(test),$(test),PASS)$(call q_rtl_run,release,$(test),FAIL))

# Cell models for netlist runs
$(Q_CELL_MODELS): scripts/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@ \
		--exclude ICGx1_ASAP7_75t_L ICGx5_ASAP7_75t_L

# One test on a netlist, with scan_en held at 0 by the bench
eco-q-gates: $(Q_CELL_MODELS)
	test -f $(Q_NETLIST)
	test -n "$(Q_NAME_$(Q_TEST))"
	mkdir -p $(dir $(Q_GATE_LOG))
	@echo "eco-q-gates: $(Q_TEST) on $(Q_NETLIST), has to $(Q_VERDICT)"
	@$(Q_POPPY) -nospecify --top $(Q_TEST)_tb -Itests/eco $(Q_BENCH) $(Q_NETLIST) $(Q_CELL_MODELS) $(Q_MODELS) \
		tests/eco/$(Q_TEST)_tb.sv > $(Q_GATE_LOG) 2>&1; status=$$?; \
		$(call q_judge,$(Q_GATE_LOG),$(Q_NAME_$(Q_TEST)),$(Q_VERDICT))

# Synthesize a patched copy with the project's script, settings and constraints
eco-q-synth: $(Q_WORK)/rtl_$(Q_TEST)/stamp
	test -n "$(Q_PATCH_$(Q_TEST))"
	test -f $(Q_PLATFORM)/STACK || $(PYTHON) scripts/make_stack.py --out $(Q_PLATFORM)
	mkdir -p $(Q_SYNTH_DIR)
	printf '%s\n' $(abspath $(addprefix $(Q_WORK)/rtl_$(Q_TEST)/,$(Q_RTL_FILES))) > $(Q_SYNTH_DIR)/files.txt
	gatesyn tools/synth.tcl $(Q_SYNTH_DIR)/files.txt $(Q_SYNTH_NETLIST) $(Q_SYNTH_DIR)/stages $(Q_PLATFORM) \
		flow/constraints/func.sdc > $(Q_SYNTH_DIR)/synth.log 2>&1; status=$$?; \
		grep "^synth:\|FLOW-040\|ERROR" $(Q_SYNTH_DIR)/synth.log; exit $$status
	$(PYTHON) scripts/slvt_share.py --netlist $(Q_SYNTH_NETLIST) --stage synthesis
