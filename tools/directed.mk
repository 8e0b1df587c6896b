# Directed tests at the block's ports

PYTHON ?= python3
BUILD ?= build

DIRECTED_WORK ?= $(BUILD)/directed
DIRECTED_TESTS = reissue_rotation
DIRECTED_THREADS ?= 4
DIRECTED_SEED ?= 1

# Each test's verdict name and the RTL change that it has to find
DIRECTED_NAME_reissue_rotation = REISSUE
DIRECTED_MUTANT_reissue_rotation = tests/cases/arbiter_reissue_mask_idle.patch

DIRECTED_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DIRECTED_MODELS = rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx5_ASAP7_75t_L.sv rtl/models/fakeregfile_64x64.sv \
	rtl/models/fakeregfile_32x46.sv
DIRECTED_BENCH = tb/tlp_order_tb_pkg.sv tb/tlp_ahb_master.sv
DIRECTED_SOURCES = $(abspath $(DIRECTED_BENCH)) $(DIRECTED_RTL_FILES) $(abspath $(DIRECTED_MODELS))

# Simulators
# The four-state run leaves out the RTL's own assertions, which fire on the unknown state before the reset
# synchronizer has settled; the Verilator run keeps them.
DIRECTED_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(DIRECTED_THREADS)
DIRECTED_POPPY = poppy sim --timescale 1ns/1ps --threads $(DIRECTED_THREADS) --seed $(DIRECTED_SEED) --no-assert

.PHONY: directed directed-bad

# Judge a finished run by its exit status and its verdict line
# Arguments: log, verdict name, verdict that has to come (PASS or FAIL)
directed_judge = grep -E "^$(2): ERROR|^$(2) (PASS|FAIL)|Fatal|FATAL|%Error" $(1) | head -n 20; \
	if [ "$(3)" = PASS ]; then \
		test $$status -eq 0 && grep -q "^$(2) PASS" $(1); \
	else \
		test $$status -ne 0 && grep -q "^$(2) FAIL" $(1); \
	fi && echo "directed: $(1) gives $(3) as it has to" || { echo "directed: $(1) does not give $(3)"; exit 1; }

# Run one test on the RTL copy of a folder in both simulators
# Arguments: folder, test, verdict that has to come
define directed_run
	@echo "directed: $(2) on $(1)/rtl, has to $(3)"
	@cd $(1) && $(DIRECTED_VERILATOR) --top-module $(2)_tb -Mdir obj_$(2) -o bench -I$(CURDIR)/tests/eco \
		$(DIRECTED_SOURCES) $(CURDIR)/tests/directed/$(2)_tb.sv > verilator_$(2).log 2>&1 \
		|| { tail -n 20 verilator_$(2).log; exit 1; }
	@$(1)/obj_$(2)/bench > $(1)/$(2)_verilator.log 2>&1; status=$$?; \
		$(call directed_judge,$(1)/$(2)_verilator.log,$(DIRECTED_NAME_$(2)),$(3))
	@cd $(1) && $(DIRECTED_POPPY) --top $(2)_tb -I$(CURDIR)/tests/eco $(DIRECTED_SOURCES) \
		$(CURDIR)/tests/directed/$(2)_tb.sv > $(2)_poppy.log 2>&1; status=$$?; \
		$(call directed_judge,$(abspath $(1))/$(2)_poppy.log,$(DIRECTED_NAME_$(2)),$(3))

endef

# Copy the RTL into a folder, with a patch or without
# Arguments: folder, patch
define directed_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	$(if $(2),patch -p1 --batch --forward -d $(1) < $(2))

endef

directed: $(foreach test,$(DIRECTED_TESTS),tests/directed/$(test)_tb.sv) tests/eco/eco_bench.svh
	$(call directed_copy,$(DIRECTED_WORK)/released,)
	$(foreach test,$(DIRECTED_TESTS),$(call directed_run,$(DIRECTED_WORK)/released,$(test),PASS))

directed-bad: $(foreach test,$(DIRECTED_TESTS),tests/directed/$(test)_tb.sv $(DIRECTED_MUTANT_$(test))) \
		tests/eco/eco_bench.svh
	$(foreach test,$(DIRECTED_TESTS),$(call directed_copy,$(DIRECTED_WORK)/mutant_$(test),$(DIRECTED_MUTANT_$(test))))
	$(foreach test,$(DIRECTED_TESTS),$(call directed_run,$(DIRECTED_WORK)/mutant_$(test),$(test),FAIL))
