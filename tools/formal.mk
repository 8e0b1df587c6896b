# Formal checks of tlp_order

FORMAL_DIR ?= $(BUILD)/formal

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

# Read handshake of the current RTL and of release 1.0
HANDSHAKE_RTL = tlp_sync.sv tlp_reset_sync.sv tlp_core_regs.sv tlp_ahb_slave.sv
HANDSHAKE_SOURCES = tests/formal/formal_crossing.sv $(wildcard tests/formal/handshake_*.sv) tests/formal/clock_enable.v
HANDSHAKE_INPUTS = $(addprefix rtl/,$(HANDSHAKE_RTL)) $(HANDSHAKE_SOURCES) tools/formal_handshake.sby
HANDSHAKE_PROOFS = data_edges_2_3 data_edges_3_4 data_edges_16 wait_ratio_2_1 wait_edges_2_3 wait_ratio_3_2 wait_ratio_16
HANDSHAKE_CASES = reach_first reach_cut reach_wait_2_1 reach_wait_2_3 reach_wait_3_2 reach_wait_16

# Prepare the harness with one release's RTL
# Arguments: folder, current for the RTL in rtl/ or release for release 1.0's, the folder that holds that RTL.
define handshake_setup
	rm -rf $(1)
	mkdir -p $(1)/$(2)
	cp $(addprefix $(3)/,$(HANDSHAKE_RTL)) $(1)/$(2)/
	cp $(HANDSHAKE_SOURCES) $(1)/
	cp tools/formal_handshake.sby $(1)/job.sby
endef

# Run SBY tasks side by side and hold each to the expected exit code and verdict
# Arguments: folder, tasks, expected exit code of every task, a line that every task's log must hold.
# Each task runs one solver, so at most four run at a time. Each task is an SBY run of its own, since one run
# of several tasks counts every task's time budget from the start of the run, time in its queue included. Each
# run names its folder, so that it keeps its status database there instead of one that all runs would share.
define formal_run_tasks
	echo "formal: tasks $(2) in $(1)"
	status=0; start=$$(date +%s); \
	(cd $(1) && printf '%s\n' $(2) | xargs -P 4 -I TASK sh -c 'sby -f -d job_TASK job.sby TASK > TASK.log 2>&1') \
		|| status=$$?; \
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

# Unbounded proofs on the RTL, and the cases that they are about reached
# The data tasks prove that every OKAY core read returns its own register's value, the wait tasks that no
# transfer waits longer than its bound. Each reach task claims that a case never happens and has to fail.
handshake-proof: $(HANDSHAKE_INPUTS)
	$(call handshake_setup,$(FORMAL_DIR)/handshake,current,rtl)
	$(call formal_run_tasks,$(FORMAL_DIR)/handshake,$(HANDSHAKE_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/handshake,$(HANDSHAKE_CASES),2,failed assertion handshake_harness.unreached)

# Same harness on release 1.0 with hclk at 2.1 clk_core periods, which has to return a cut read's data
handshake-proof-bad: $(HANDSHAKE_INPUTS) $(RELEASE_1_0_RTL_STAMP)
	$(call handshake_setup,$(FORMAL_DIR)/handshake_bad,release,$(RELEASE_1_0_RTL)/rtl)
	$(call formal_run,$(FORMAL_DIR)/handshake_bad,release_ratio_2_1,2,failed assertion handshake_harness.own_data)

# Handshake mutants that the bench cannot kill, proved equal to the RTL at the ports
ECO_MUTANT_RTL = tlp_sync.sv tlp_reset_sync.sv tlp_core_regs.sv tlp_ahb_slave.sv
ECO_MUTANT_SOURCES = tests/formal/formal_crossing.sv tests/formal/handshake_bus_crossing.sv \
	tests/formal/eco_mutant_path.sv tests/formal/eco_mutant_miter.sv tests/formal/clock_enable.v
ECO_MUTANT_INPUTS = $(ECO_MUTANT_SOURCES) tools/formal_eco_mutants.sby
ECO_MUTANT_PROOFS = lemma_2_3 lemma_3_4 lemma_16 edges_2_3 edges_3_4 edges_16

# Prepare the miter of one mutant against the RTL
# Arguments: folder, mutant patch.
# Both patched modules are renamed, so that the mutant copy can sit next to the reference in one design.
define eco_mutant_setup
	rm -rf $(1)
	mkdir -p $(1)/current $(1)/mutant/rtl
	cp $(addprefix rtl/,$(ECO_MUTANT_RTL)) $(1)/current/
	cp rtl/tlp_ahb_slave.sv rtl/tlp_core_regs.sv $(1)/mutant/rtl/
	patch --no-backup-if-mismatch -p1 -d $(1)/mutant < $(2)
	sed 's/^module tlp_ahb_slave (/module tlp_ahb_slave_mutant (/' $(1)/mutant/rtl/tlp_ahb_slave.sv \
		> $(1)/mutant/tlp_ahb_slave_mutant.sv
	sed 's/^module tlp_core_regs (/module tlp_core_regs_mutant (/' $(1)/mutant/rtl/tlp_core_regs.sv \
		> $(1)/mutant/tlp_core_regs_mutant.sv
	cp $(ECO_MUTANT_SOURCES) $(1)/
	cp tools/formal_eco_mutants.sby $(1)/job.sby
endef

.PHONY: handshake-mutant-proofs handshake-mutant-proofs-bad

# Unbounded equivalence of mutants 05 and 12 at every output, at each clock ratio
# The lemma tasks prove in each copy that the core looks the open request up once at its address and that
# the slave takes the data only after that and once the bus has settled. The edges tasks assume them and
# prove the outputs equal. Each reach task claims that no read ends after the mutation has acted, and has
# to fail.
handshake-mutant-proofs: $(ECO_MUTANT_INPUTS)
	$(call eco_mutant_setup,$(FORMAL_DIR)/eco_mutant_05,tests/eco_mutants/05_address_at_every_access.patch)
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_05,$(ECO_MUTANT_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_05,reach,2,failed assertion eco_mutant_miter.unreached)
	$(call eco_mutant_setup,$(FORMAL_DIR)/eco_mutant_12,tests/eco_mutants/12_address_on_any_idle_cycle.patch)
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_12,$(ECO_MUTANT_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_12,reach,2,failed assertion eco_mutant_miter.unreached)

# Same miter on mutant 06, which never loads the held address and has to return another register's value
# The task compares the outputs alone, so that the difference shows on hrdata. Mutant 13 loads the read
# data in every cycle, which the lemma on the settled data has to catch.
handshake-mutant-proofs-bad: $(ECO_MUTANT_INPUTS)
	$(call eco_mutant_setup,$(FORMAL_DIR)/eco_mutant_06,tests/eco_mutants/06_held_address_not_loaded.patch)
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_06,outputs_2_3,2,failed assertion eco_mutant_miter.hrdata_equal)
	$(call eco_mutant_setup,$(FORMAL_DIR)/eco_mutant_13,tests/eco_mutants/13_data_outside_lookup.patch)
	$(call formal_run_tasks,$(FORMAL_DIR)/eco_mutant_13,lemma_2_3,2,u_mutant.settled_data)

# Staging table terms of the queue that no sequence at its ports sets
QUEUE_TERM_SOURCES = tests/formal/queue_term_harness.sv tests/formal/queue_free_bank.sv tests/formal/queue_open_gate.sv
QUEUE_TERM_INPUTS = rtl/tlp_queue.sv $(QUEUE_TERM_SOURCES) tools/formal_queue_terms.sby
QUEUE_TERM_PROOFS = return_depth_2 return_depth_3 ring_in_depth_2 ring_in_depth_3
QUEUE_TERM_CASES = reach_return_delay reach_ring_in_four reach_stage_four
QUEUE_TERM_BAD = tests/cases/queue_fetch_three.patch

# Prepare the harness with the queue, patched when a patch is given
# Arguments: folder, patch or nothing.
define queue_term_setup
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp rtl/tlp_queue.sv $(1)/rtl/
	$(if $(2),patch --no-backup-if-mismatch -p1 -d $(1) < $(2))
	cp $(1)/rtl/tlp_queue.sv $(QUEUE_TERM_SOURCES) $(1)/
	cp tools/formal_queue_terms.sby $(1)/job.sby
endef

.PHONY: queue-term-proof queue-term-proof-bad

# Unbounded proofs that the return operand stays below 3 and the staging input at most 4
# They hold for any port sequence within the queue's port rules, at both head window depths, so the
# staging terms that need more can never be set. Each reach task claims that a live term next to them
# is never set, and has to fail.
queue-term-proof: $(QUEUE_TERM_INPUTS)
	$(call queue_term_setup,$(FORMAL_DIR)/queue_terms,)
	$(call formal_run_tasks,$(FORMAL_DIR)/queue_terms,$(QUEUE_TERM_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/queue_terms,$(QUEUE_TERM_CASES),2,failed assertion queue_term_harness.unreached)

# Same proofs on a queue that fetches three bank entries wherever two fit, which both have to fail
queue-term-proof-bad: $(QUEUE_TERM_INPUTS) $(QUEUE_TERM_BAD)
	$(call queue_term_setup,$(FORMAL_DIR)/queue_terms_bad,$(QUEUE_TERM_BAD))
	$(call formal_run_tasks,$(FORMAL_DIR)/queue_terms_bad,return_depth_2,2,failed assertion queue_term_harness.return_below_three)
	$(call formal_run_tasks,$(FORMAL_DIR)/queue_terms_bad,ring_in_depth_2,2,failed assertion queue_term_harness.ring_in_within_four)

# Event counters against a copy with the gate of counter 31 mutated
COUNTER_GATE_SOURCES = rtl/tlp_counters.sv rtl/tlp_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.sv \
	tests/formal/counter_gate_miter.sv
COUNTER_GATE_INPUTS = $(COUNTER_GATE_SOURCES) tools/formal_counter_gate.sby
COUNTER_GATE_MUTANT = tests/equivalence/counter31_gate_open.patch
COUNTER_GATE_BAD = tests/cases/counter31_events_lost.patch
COUNTER_GATE_PROOFS = $(addprefix count_,$(shell seq -w 0 40))

# Prepare the miter of the counters against a patched copy
# Arguments: folder, patch.
# The patched module is renamed, so that the copy can sit next to the reference in one design.
define counter_gate_setup
	rm -rf $(1)
	mkdir -p $(1)/mutant/rtl
	cp rtl/tlp_counters.sv $(1)/mutant/rtl/
	patch --no-backup-if-mismatch -p1 -d $(1)/mutant < $(2)
	sed 's/^module tlp_counters (/module tlp_counters_mutant (/' $(1)/mutant/rtl/tlp_counters.sv \
		> $(1)/tlp_counters_mutant.sv
	cp $(COUNTER_GATE_SOURCES) $(1)/
	cp tools/formal_counter_gate.sby $(1)/job.sby
endef

.PHONY: counter-gate-proof counter-gate-proof-bad

# Unbounded equivalence of every count with counter 31's gate held open
# Each task compares one counter, so that only the logic of that counter is left in both copies. All 41 in one
# task were still open after the 30-minute budget. The reach task claims that the mutant's counter 31 never takes an edge that the
# reference's gate holds back, and has to fail.
counter-gate-proof: $(COUNTER_GATE_INPUTS) $(COUNTER_GATE_MUTANT)
	$(call counter_gate_setup,$(FORMAL_DIR)/counter_gate,$(COUNTER_GATE_MUTANT))
	$(call formal_run_tasks,$(FORMAL_DIR)/counter_gate,$(COUNTER_GATE_PROOFS),0,DONE (PASS, rc=0))
	$(call formal_run_tasks,$(FORMAL_DIR)/counter_gate,reach_open_edge,2,failed assertion counter_gate_miter.unreached)

# Same miter with the event term of counter 31's gate held at 0, which loses its events and has to fail
counter-gate-proof-bad: $(COUNTER_GATE_INPUTS) $(COUNTER_GATE_BAD)
	$(call counter_gate_setup,$(FORMAL_DIR)/counter_gate_bad,$(COUNTER_GATE_BAD))
	$(call formal_run_tasks,$(FORMAL_DIR)/counter_gate_bad,count_31,2,failed assertion counter_gate_miter.count_equal)
