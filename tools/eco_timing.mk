# Timing ECO to the flow's margins, and the worst paths of a routed layout

# The stage starts from any routed database, such as the router's result or a functional ECO's, and writes its
# patch beside the results of the flow's work folder. Both paths and the work folder can be given on the command
# line. Its change list is reports/.../5_5_eco_timing.rpt in that work folder, whatever the output is called.
ECO_TIMING_WORK ?= $(FLOW_WORK)
ECO_TIMING_INPUT ?= $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_TIMING_OUTPUT ?= $(abspath $(ECO_TIMING_WORK))/results/asap7/tlp_order/base/5_5_eco_timing.odb
ECO_TIMING_MODES = func $(CURDIR)/flow/constraints/func.sdc shift $(CURDIR)/flow/constraints/shift.sdc

# Pin the router's threads, since these sessions share the machine with other runs
TIMING_THREADS ?= 4

# Keep unchanged cells in place, and pad only the ends that miss the hold margin
# The router's setup repair otherwise moves cells along late paths, and its hold repair also pads ends that meet
# the margin narrowly, which took 1130 buffers for 39 ends.
ECO_SETUP_OPTIONS = -skip_cell_moves
ECO_HOLD_OPTIONS = -hold_missed_only

.PHONY: eco-timing worst-paths

eco-timing: $(ECO_TIMING_OUTPUT)

# Run the script in the flow's own settings, through its run target
# The typical corner's lists are the platform's, so they are named for the flow's make to expand. A layout that
# still misses a margin leaves no output, and the test after the run fails.
$(ECO_TIMING_OUTPUT): $(ECO_TIMING_INPUT) flow/eco_timing.tcl flow/config.mk flow/constraints/func.sdc \
		flow/constraints/shift.sdc
	rm -f $@
	ECO_INPUT=$(abspath $(ECO_TIMING_INPUT)) ECO_OUTPUT=$@ ECO_MODES="$(ECO_TIMING_MODES)" \
		ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
		$(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_TIMING_WORK)) NUM_CORES=$(TIMING_THREADS) \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing | grep "^eco_timing:"
	test -f $@
	touch $@

# Worst paths of each class, timed as sign-off times them
# Each corner gets a session of its own on the routed database, with the functional constraints: setup at SS and
# hold at FF make the tables. WORST_PATHS_PARASITICS names a folder of sign-off's CORNER.spef files. Without it
# the router extracts the wires itself, which gave 8% more capacitance than sign-off's extraction on release 1.0.
# WORST_PATHS_STAGE is placed (ideal clocks) or clocked for a database that is not routed yet, whose wires are then
# estimated from the placement.
WORST_PATHS_DB ?= $(FLOW_RESULTS)/6_final.odb
WORST_PATHS_DIR ?= $(BUILD)/worst_paths
WORST_PATHS_PARASITICS ?=
WORST_PATHS_STAGE ?= routed

worst_paths_session = PATHS_CORNER=$(1) PATHS_LIBS="$(call view_libs,$(1))" PATHS_ODB=$(abspath $(WORST_PATHS_DB)) \
	PATHS_VIA_RC=$(PLATFORM_COPY)/setRC.tcl PATHS_RCX=$(PLATFORM_COPY)/rcx_patterns.rules \
	PATHS_SDC=flow/constraints/func.sdc PATHS_DIR=$(WORST_PATHS_DIR) PATHS_STAGE=$(WORST_PATHS_STAGE) \
	PATHS_SPEF=$(if $(WORST_PATHS_PARASITICS),$(abspath $(WORST_PATHS_PARASITICS))/$(1).spef) \
	laypnr -threads $(TIMING_THREADS) -exit -no_init flow/worst_paths.tcl > $(WORST_PATHS_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(WORST_PATHS_DIR)/$(1).log; exit 1; }; grep "^worst_paths" $(WORST_PATHS_DIR)/$(1).log

worst-paths: $(WORST_PATHS_DB)
	mkdir -p $(WORST_PATHS_DIR)
	$(call worst_paths_session,SS)
	$(call worst_paths_session,FF)
	$(PYTHON) scripts/worst_paths.py --dir $(WORST_PATHS_DIR) --out $(WORST_PATHS_DIR)/tables.rst

# Failing endpoints of a routed layout, every mode and corner
# Each mode and corner gets a session of its own, with sign-off's CORNER.spef from ENDPOINTS_PARASITICS. The old
# reports are removed first, so that a session that fails leaves a gap which the grouping script reports.
ENDPOINTS_DB ?= $(FLOW_RESULTS)/6_final.odb
ENDPOINTS_PARASITICS ?= $(BUILD)/signoff/tlp_order/parasitics
ENDPOINTS_DIR ?= $(BUILD)/endpoints
ENDPOINTS_CSV ?= $(ENDPOINTS_DIR)/endpoints.csv
ENDPOINTS_RUN ?= endpoints of $(ENDPOINTS_DB)
ENDPOINTS_MODES = func shift
ENDPOINTS_CORNERS = SS TT FF

# Time the inputs of a gate one by one, as sign-off's timer does
# The router's timer by default takes inputs that carry one signal as switching together, which on release 1.1's
# layout read up to 25 ps later than sign-off on some paths and added 11 failing endpoints in Run 25.
ENDPOINTS_JOINT_INPUTS ?= 0

define endpoints_session
	ENDPOINTS_TIMER_SETTINGS="set_joint_inputs $(ENDPOINTS_JOINT_INPUTS)" \
		ENDPOINTS_MODE=$(1) ENDPOINTS_CORNER=$(2) ENDPOINTS_LIBS="$(call view_libs,$(2))" \
		ENDPOINTS_ODB=$(abspath $(ENDPOINTS_DB)) ENDPOINTS_SPEF=$(abspath $(ENDPOINTS_PARASITICS))/$(2).spef \
		ENDPOINTS_SDC=flow/constraints/$(1).sdc ENDPOINTS_DIR=$(abspath $(ENDPOINTS_DIR)) \
		laypnr -threads $(TIMING_THREADS) -exit -no_init flow/endpoints.tcl > $(ENDPOINTS_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(ENDPOINTS_DIR)/$(1)_$(2).log; exit 1; }; grep "^endpoints" $(ENDPOINTS_DIR)/$(1)_$(2).log

endef

.PHONY: endpoints

endpoints: $(ENDPOINTS_DB)
	mkdir -p $(ENDPOINTS_DIR)
	rm -f $(ENDPOINTS_DIR)/*.rpt $(ENDPOINTS_DIR)/*.summary
	$(foreach mode,$(ENDPOINTS_MODES),$(foreach corner,$(ENDPOINTS_CORNERS),$(call endpoints_session,$(mode),$(corner))))
	$(PYTHON) scripts/endpoint_groups.py --dir $(ENDPOINTS_DIR) --modes "$(ENDPOINTS_MODES)" \
		--corners "$(ENDPOINTS_CORNERS)" --run "$(ENDPOINTS_RUN)" --csv $(ENDPOINTS_CSV) \
		--out $(ENDPOINTS_DIR)/tables.rst
