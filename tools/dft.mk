# Scan and reset simulations

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD ?= build
DFT_DIR ?= $(BUILD)/dft
CELL_MODELS = $(DFT_DIR)/cells/asap7_cells.v
OWN_MODELS = rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx5_ASAP7_75t_L.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_32x46.sv
RTL_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Netlists under test, the last layout's and the synthesized one by default
SCAN_NETLIST ?= $(DFT_DIR)/scan_netlist.v
SYNTH_NETLIST ?= $(BUILD)/synth/tlp_order.v
RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_LOG ?= $(DFT_DIR)/scan_sim.log
RESET_LOG ?= $(DFT_DIR)/reset_sim.log
SCAN_ARGS ?=
SIM_SEED ?= 1

.PHONY: scan-sim reset-sim reset-sim-rtl

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@ \
		--exclude ICGx1_ASAP7_75t_L ICGx5_ASAP7_75t_L

# Shift a pattern through every chain of a netlist
# The runs are also recipe steps, so that a target which has built its netlist runs them without a make of its
# own. Argument: the netlist.
define scan_sim
	test -f $(1)
	mkdir -p $(dir $(SCAN_LOG))
	poppy sim -nospecify --top scan_shift_tb --seed $(SIM_SEED) tests/scan/scan_shift_tb.sv $(1) \
		$(CELL_MODELS) $(OWN_MODELS) $(SCAN_ARGS) > $(SCAN_LOG) 2>&1; status=$$?; \
		grep -v "warning" $(SCAN_LOG) | grep "scan:\|SCAN\|ERROR\|error"; \
		test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_LOG)
endef

scan-sim: $(CELL_MODELS)
	$(call scan_sim,$(SCAN_NETLIST))

# Hold the control outputs to known values after reset, on a netlist from unknown state
# The RTL's own assertions are left out of the RTL run, since they fire on the unknown state before the reset
# synchronizer has settled; the testbench's runs check them.
define reset_sim
	test -f $(1)
	mkdir -p $(dir $(RESET_LOG))
	poppy sim -nospecify --top reset_known_tb --seed $(SIM_SEED) tests/xprop/reset_known_tb.sv $(1) \
		$(CELL_MODELS) $(OWN_MODELS) > $(RESET_LOG) 2>&1; status=$$?; \
		grep -v "warning" $(RESET_LOG) | grep "reset:\|RESET\|ERROR\|error"; \
		test $$status -eq 0 && grep -q "^RESET PASS" $(RESET_LOG)
endef

reset-sim: $(CELL_MODELS)
	$(call reset_sim,$(RESET_NETLIST))

reset-sim-rtl:
	mkdir -p $(dir $(RESET_LOG))
	poppy sim --no-assert --top reset_known_tb --seed $(SIM_SEED) tests/xprop/reset_known_tb.sv $(RTL_SOURCES) \
		$(OWN_MODELS) > $(RESET_LOG) 2>&1; status=$$?; \
		grep -v "warning" $(RESET_LOG) | grep "reset:\|RESET\|ERROR\|error"; \
		test $$status -eq 0 && grep -q "^RESET PASS" $(RESET_LOG)
