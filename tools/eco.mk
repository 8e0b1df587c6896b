# Timing ECO on the routed layout

# The stage reads the router's own result and its output stands in for 5_route.odb, which the flow's final steps
# read. Make's order of the flow's steps stays as it is, and a new route starts the ECO again from the router's
# result, never from an earlier patch. It is the margin ECO of eco_timing.mk, run in the flow's work folder: it
# times func and shift at SS, TT and FF on the router's extraction with the kit's cut resistance, and repairs to
# the flow's margins. A layout that still misses one is written all the same, so that the final steps and
# sign-off can judge it, and the stage's printout says so.
ECO_INPUT = $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_OUTPUT = $(FLOW_RESULTS)/5_4_eco.odb
ECO_MODES = func $(CURDIR)/flow/constraints/func.sdc shift $(CURDIR)/flow/constraints/shift.sdc

.PHONY: eco

eco: $(ECO_OUTPUT)

# The router's result comes from the route stage, which the stage waits for
$(ECO_INPUT): route ;

# Run the script in the flow's own settings, through its run target
# A clean layout passes as a copy that keeps the router's time stamp, so the output is touched to stay current.
$(ECO_OUTPUT): $(ECO_INPUT) flow/eco_timing.tcl flow/config.mk flow/constraints/func.sdc flow/constraints/shift.sdc
	rm -f $@
	ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$@ ECO_MODES="$(ECO_MODES)" ECO_STEM=5_4_eco ECO_KEEP_UNMET=1 \
		ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
		$(FLOW_MAKE) NUM_CORES=$(TIMING_THREADS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco | grep "^eco_timing:"
	test -f $@
	touch $@
	cp $@ $(FLOW_RESULTS)/5_route.odb
