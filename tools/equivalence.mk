# Equivalence checks of tlp_order

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 600
EQUIV_LIB_DIR = $(abspath $(PLATFORM_COPY))/lib/NLDM
EQUIV_FLOP_LIB = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQUIV_MACRO_LIBS = $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_MACRO_LIBS)
EQUIV_RTL = $(addprefix $(CURDIR)/,$(RTL_FILES))
equiv_comma = ,

# Read the RTL with Yosys's SystemVerilog front end, which synthesis does not use
# Arguments: RTL files, netlist written, commands before the flops are mapped, commands after them.
# The checker takes no $demux cell, which a one-hot decode gives, so those become comparisons.
# The clock gates and register files stay boxes of their Liberty. Each flop becomes one library flop named after its
# RTL signal and bit, as synthesis names its flops, so that the checker pairs them by name. The library flop stores the
# complement of its data, as the layout's scan flops do, so paired registers hold the same value.
equiv_read = yosys -q -l $(basename $(2)).log -p '\
	read_liberty -lib $(EQUIV_FLOP_LIB) $(EQUIV_MACRO_LIBS); \
	read_slang -j $(EQUIV_THREADS) --top tlp_order --ignore-assertions $(1); \
	hierarchy -check -top tlp_order; \
	proc; \
	flatten; \
	demuxmap; \
	$(3) \
	opt_clean; \
	simplemap t:$$dff; \
	rename -hide t:$$_DFF_P_; \
	rename -wire -move-to-cell t:$$_DFF_P_; \
	dfflibmap -liberty $(EQUIV_FLOP_LIB) -dont_use *x2* -dont_use *x3* -dont_use *x4*; \
	select -assert-none t:$$*dff* t:$$*DFF* t:$$*latch* t:$$*LATCH* t:$$mem* t:$$sr t:$$_SR*; \
	$(4) \
	write_verilog -noattr -noexpr $(2)'

# Fill a job template with its libraries
# Arguments: template, job written, libraries.
equiv_job = sed -e "s|@LIBERTY@|$(subst $() ,$(equiv_comma) ,$(foreach lib,$(3),'$(lib)'))|" \
	-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(1) > $(2)

# Run a job and hold its exit code and verdict to the expected ones
# Arguments: job folder, expected exit code, a line that the log must hold.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below.
# Exit 0 is equivalent, 1 a difference, 2 no answer (budget, unpaired registers), so only the expected code passes.
equiv_run = status=0; \
	(cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep "diagnosis: points that differ\|Verdict" $(1)/run.log; \
	echo "equivalence: $(1) ended with exit $$status, expected $(2)"; \
	test $$status -eq $(2) && grep -qF '$(3)' $(1)/run.log

# Placed netlist against the RTL
# Synthesis appends the kind of flop that it inferred to each register's name (such as $_DFFE_PP_), so the copy of
# the netlist drops it. Scan is stitched in layout, so the check compares the functional mode: scan_en is held low,
# and scan_out, which the RTL ties low and the chains drive, comes off both designs. The spare flops, which the RTL
# lacks, give way to a constant in the copy: they drive only the scan inputs of their chain neighbours, which scan_en
# low deselects, and the checker refuses a register without a partner.
EQUIV_PLACED_DIR = $(EQUIV_DIR)/placed
EQUIV_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: equivalence equivalence-bad mutant-equivalence mutant-equivalence-bad

equivalence: $(EQUIV_ODB) $(RTL_FILES) tools/eqcheck_placed.yaml.in
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	$(call equiv_read,$(EQUIV_RTL),$(EQUIV_PLACED_DIR)/in/reference.v,delete -port tlp_order/scan_out;,)
	LAYOUT_ODB=$(EQUIV_ODB) LAYOUT_NETLIST=$(EQUIV_PLACED_DIR)/in/placed.v \
		laypnr -threads $(EQUIV_THREADS) -exit -no_init flow/write_netlist.tcl
	perl -0pi -e 's/,\s*scan_out\s*\)/)/; s/^\s*output \[7:0\] scan_out;/ wire [7:0] scan_out;/m' \
		$(EQUIV_PLACED_DIR)/in/placed.v
	perl -pi -e 's/^(\s*\w+\s+\\\S+?)\$$_[A-Z]+_[NP01]+_(?=\s)/$$1/' $(EQUIV_PLACED_DIR)/in/placed.v
	perl -0pi -e 's/^\s*SDFH\w+\s+spare_c\d+_flop_\d+\s*\(.*?\.QN\((\S+?)\).*?\);\n/ assign $$1 = 1\x27b0;\n/gms' \
		$(EQUIV_PLACED_DIR)/in/placed.v
	$(call equiv_job,tools/eqcheck_placed.yaml.in,$(EQUIV_PLACED_DIR)/job.yaml,$(EQUIV_CELL_LIBS))
	$(call equiv_run,$(EQUIV_PLACED_DIR),0,Verdict: EQUIVALENT)

# Same check on a copy of the placed netlist with one gate changed, which has to fail
EQUIV_BAD_DIR = $(EQUIV_DIR)/placed_bad
EQUIV_BAD_REGISTER = u_grant_path.u_egress.egr_valid[0]

equivalence-bad: equivalence
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)/in
	cp $(EQUIV_PLACED_DIR)/in/reference.v $(EQUIV_BAD_DIR)/in/reference.v
	$(PYTHON) tests/equivalence/change_gate.py --netlist $(EQUIV_PLACED_DIR)/in/placed.v \
		--register '$(EQUIV_BAD_REGISTER)' --liberty-dir $(EQUIV_LIB_DIR) --out $(EQUIV_BAD_DIR)/in/placed.v
	cp $(EQUIV_PLACED_DIR)/job.yaml $(EQUIV_BAD_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_BAD_DIR),1,$(EQUIV_BAD_REGISTER):data)

# RTL mutant against the RTL, at the ports
# Arguments: folder, patch name in tests/equivalence, expected exit code, a line that the log must hold.
# The mutant is mapped to gates, since the checker takes word cells in the reference only, and its x become 0. The
# reference keeps its x free, so the proof holds for any value that the RTL leaves open.
EQUIV_MUTANT_LIBS = $(EQUIV_FLOP_LIB) $(EQUIV_MACRO_LIBS)
EQUIV_MUTANT_GATES = setundef -zero; techmap; opt_clean;

define equiv_mutant
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	patch --no-backup-if-mismatch -p1 -d $(1) < tests/equivalence/$(2).patch
	$(call equiv_read,$(EQUIV_RTL),$(1)/in/reference.v,,)
	$(call equiv_read,$(addprefix $(abspath $(1))/,$(RTL_FILES)),$(1)/in/mutant.v,,$(EQUIV_MUTANT_GATES))
	$(call equiv_job,tools/eqcheck_mutant.yaml.in,$(1)/job.yaml,$(EQUIV_MUTANT_LIBS))
	$(call equiv_run,$(1),$(3),$(4))
endef

# The clock gate of counter 31 always open, a survivor of the mutation run: equal at every port
MUTANT ?= counter31_gate_open

mutant-equivalence: $(PLATFORM_COPY)/STACK $(RTL_FILES) tools/eqcheck_mutant.yaml.in
	$(call equiv_mutant,$(EQUIV_DIR)/mutant_$(MUTANT),$(MUTANT),0,Verdict: EQUIVALENT)

# The reset of counter 27 inverted, which the testbench catches: a difference at that counter
mutant-equivalence-bad: $(PLATFORM_COPY)/STACK $(RTL_FILES) tools/eqcheck_mutant.yaml.in
	$(call equiv_mutant,$(EQUIV_DIR)/mutant_bad,counter27_reset_inverted,1,u_counters.g_counter[27].value)

# RTL against release 1.1's RTL, at the ports
# The reference is release 1.1's RTL with the register files' clock gates (commit c69f785), since the gates change
# the macros' clock pins, which the checker compares, and are judged by the bench and the register files' model
# instead. It is read from its commit with its own file list and keeps its word cells. The
# RTL is mapped to gates as a mutant is, and takes the mutant's place in the same job, so clock gates count as
# enables and every register has to pair by name.
EQUIV_RELEASE_1_1 = c69f785
EQUIV_RELEASE_FILES = $(shell git show $(EQUIV_RELEASE_1_1):design.json | \
	$(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

# Arguments: folder, folder that holds the RTL to check, expected exit code, a line that the log must hold, options
# that the front end reads ahead of the files of both designs (a parameter of the top).
define equiv_release
	rm -rf $(1)/in $(1)/release
	mkdir -p $(1)/in $(1)/release
	git archive $(EQUIV_RELEASE_1_1) rtl | tar -x -C $(1)/release
	$(call equiv_read,$(5) $(addprefix $(abspath $(1))/release/,$(EQUIV_RELEASE_FILES)),$(1)/in/reference.v,,)
	$(call equiv_read,$(5) $(addprefix $(abspath $(2))/,$(RTL_FILES)),$(1)/in/mutant.v,,$(EQUIV_MUTANT_GATES))
	$(call equiv_job,tools/eqcheck_mutant.yaml.in,$(1)/job.yaml,$(EQUIV_MUTANT_LIBS))
	$(call equiv_run,$(1),$(3),$(4))
endef

.PHONY: rtl-equivalence rtl-equivalence-bad

# Both head window depths that the specification allows
rtl-equivalence: $(PLATFORM_COPY)/STACK $(RTL_FILES) tools/eqcheck_mutant.yaml.in
	$(call equiv_release,$(EQUIV_DIR)/release_1_1,$(CURDIR),0,Verdict: EQUIVALENT)
	$(call equiv_release,$(EQUIV_DIR)/release_1_1_depth3,$(CURDIR),0,Verdict: EQUIVALENT,-G HEAD_DEPTH=3)

# The same check on a copy of the RTL whose staging clamp stops one short, which has to fail at stage_read
EQUIV_RELEASE_BAD_DIR = $(EQUIV_DIR)/release_1_1_bad

rtl-equivalence-bad: $(PLATFORM_COPY)/STACK $(RTL_FILES) tools/eqcheck_mutant.yaml.in \
		tests/equivalence/staging_clamp_one_short.patch
	rm -rf $(EQUIV_RELEASE_BAD_DIR)
	mkdir -p $(EQUIV_RELEASE_BAD_DIR)/rtl
	cp $(RTL_FILES) $(EQUIV_RELEASE_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -p1 -d $(EQUIV_RELEASE_BAD_DIR) < tests/equivalence/staging_clamp_one_short.patch
	$(call equiv_release,$(EQUIV_RELEASE_BAD_DIR),$(EQUIV_RELEASE_BAD_DIR),1,u_queue.stage_read)
