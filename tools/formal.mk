# Formal checks of tlp_order

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_RTL = rtl/tlp_sync.sv rtl/tlp_reset_sync.sv rtl/tlp_core_regs.sv rtl/tlp_ahb_slave.sv
FORMAL_SOURCES = $(wildcard tests/formal/*.sv) tests/formal/clock_enable.v
FORMAL_INPUTS = $(FORMAL_RTL) $(FORMAL_SOURCES) tests/formal/mutant_105.patch tools/formal_mutant.sby

# Prepare the miter of mutant 105 against the RTL
# Arguments: folder.
# The patch moves the read address into a block of its own, so that only its copy of access is stuck at 1.
define formal_setup
	rm -rf $(1)
	mkdir -p $(1)/src/rtl
	cp rtl/tlp_ahb_slave.sv $(1)/src/rtl/
	patch --no-backup-if-mismatch -p1 -d $(1)/src < tests/formal/mutant_105.patch
	sed 's/^module tlp_ahb_slave (/module tlp_ahb_slave_mutant (/' $(1)/src/rtl/tlp_ahb_slave.sv \
		> $(1)/src/tlp_ahb_slave_mutant.sv
	cp $(FORMAL_RTL) $(FORMAL_SOURCES) $(1)/src/
	cp tools/formal_mutant.sby $(1)/job.sby
endef

# Run one SBY task and hold its exit code and verdict to the expected ones
# Arguments: folder, task, expected exit code, a line that the log must hold.
# SBY exits 0 on PASS, 2 on FAIL and 4 or more on UNKNOWN, TIMEOUT or ERROR, so only the expected code passes.
define formal_run
	echo "formal: task $(2) in $(1)"
	status=0; start=$$(date +%s); \
	(cd $(1) && sby -f job.sby $(2) > $(2).log 2>&1) || status=$$?; \
	grep "summary: \(engine\|successful\|  failed\)\|DONE" $(1)/$(2).log; \
	echo "formal: $(2) ended with exit $$status after $$(( $$(date +%s) - start )) s, expected $(3)"; \
	test $$status -eq $(3) && grep -qF '$(4)' $(1)/$(2).log
endef

.PHONY: mutant-105-proof mutant-105-proof-bad

# Unbounded equivalence at the ports under the specification's clocks and resets
# The lemma proves that both copies take equal read addresses at every capture by the core. The ports task
# assumes it and proves every output equal by induction. The reach task must fail, since two complete
# reads are reachable under the same assumptions.
mutant-105-proof: $(FORMAL_INPUTS)
	$(call formal_setup,$(FORMAL_DIR)/mutant_105)
	$(call formal_run,$(FORMAL_DIR)/mutant_105,lemma,0,DONE (PASS, rc=0))
	$(call formal_run,$(FORMAL_DIR)/mutant_105,ports,0,successful proof by k-induction)
	$(call formal_run,$(FORMAL_DIR)/mutant_105,reach,2,failed assertion formal_regs_miter.no_second_read)

# Same miter with hclk allowed as fast as clk_core, which has to show a difference on hrdata and in the lemma
mutant-105-proof-bad: $(FORMAL_INPUTS)
	$(call formal_setup,$(FORMAL_DIR)/mutant_105_bad)
	$(call formal_run,$(FORMAL_DIR)/mutant_105_bad,fast_hclk,2,failed assertion formal_regs_miter.hrdata_equal)
	$(call formal_run,$(FORMAL_DIR)/mutant_105_bad,lemma_fast_hclk,2,failed assertion formal_regs_miter.capture_equal)

# Read handshake of release 1.1 and of release 1.0
HANDSHAKE_RTL = tlp_sync.sv tlp_reset_sync.sv tlp_core_regs.sv tlp_ahb_slave.sv
HANDSHAKE_SOURCES = tests/formal/formal_crossing.sv $(wildcard tests/formal/handshake_*.sv) tests/formal/clock_enable.v
HANDSHAKE_INPUTS = $(addprefix rtl/,$(HANDSHAKE_RTL)) $(HANDSHAKE_SOURCES) tools/formal_handshake.sby
HANDSHAKE_PROOFS = data_edges_2_3 data_edges_3_4 data_edges_16 wait_ratio_2_1 wait_edges_2_3 wait_ratio_3_2 wait_ratio_16
HANDSHAKE_CASES = reach_first reach_cut reach_wait_2_1 reach_wait_2_3 reach_wait_3_2 reach_wait_16

# Prepare the harness with one release's RTL
# Arguments: folder, eco for the patched copy or release for the frozen RTL, the folder that holds that RTL.
define handshake_setup
	rm -rf $(1)
	mkdir -p $(1)/$(2)
	cp $(addprefix $(3)/,$(HANDSHAKE_RTL)) $(1)/$(2)/
	cp $(HANDSHAKE_SOURCES) $(1)/
	cp tools/formal_handshake.sby $(1)/job.sby
endef

# Run SBY tasks side by side and hold each to the expected exit code and verdict
# Arguments: folder, tasks, expected exit code of every task, a line that every task's log must hold.
# Each task runs one solver, so at most four run at a time.
define formal_run_tasks
	echo "formal: tasks $(2) in $(1)"
	status=0; start=$$(date +%s); \
	(cd $(1) && sby -j 4 -f job.sby $(2) > tasks.log 2>&1) || status=$$?; \
	echo "formal: tasks ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for task in $(2); do \
		log=$(1)/job_$$task/logfile.txt; \
		grep "summary: \(Elapsed clock\|engine\|successful\|  failed\)\|DONE" $$log || failed=1; \
		code=$$(cut -d' ' -f2 $(1)/job_$$task/status 2>/dev/null); \
		echo "formal: $$task ended with exit $${code:-none}, expected $(3)"; \
		test "$$code" = "$(3)" && grep -qF '$(4)' $$log || failed=1; \
	done; \
	test $$failed -eq 0
endef

.PHONY: handshake-proof handshake-proof-bad

# Unbounded proofs on release 1.1, and the cases that they are about reached
# The data tasks prove that every OKAY core read returns its own register's value, the wait tasks that no
# transfer waits longer than its bound. Each reach task claims that a case never happens and has to fail.
handshake-proof: eco-sources $(HANDSHAKE_INPUTS)
	$(call handshake_setup,$(FORMAL_DIR)/handshake,eco,$(ECO_SRC)/rtl)
	$(call formal_run_tasks,$(FORMAL_DIR)/handshake,$(HANDSHAKE_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/handshake,$(HANDSHAKE_CASES),2,failed assertion handshake_harness.unreached)

# Same harness on release 1.0 with hclk at 2.1 clk_core periods, which has to return a cut read's data
handshake-proof-bad: $(HANDSHAKE_INPUTS)
	$(call handshake_setup,$(FORMAL_DIR)/handshake_bad,release,rtl)
	$(call formal_run,$(FORMAL_DIR)/handshake_bad,release_ratio_2_1,2,failed assertion handshake_harness.own_data)
