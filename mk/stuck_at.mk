# STUCK-AT PATTERNS ON THE FINAL NETLIST
# The generator's STIL file is played on the final netlist with the macros
# holding unknown content, at zero delay over the whole set and at the slow
# (maximum) and fast (minimum) SDF over STUCK_AT_TIMED_SET.
SDF_DIR             ?= build/sdf
ATPG_DIR            ?= build/atpg
STUCK_AT_STIL       ?= $(ATPG_DIR)/pienza_stw_stuck_at.stil
STUCK_AT_FAULTS     ?= $(ATPG_DIR)/faults.txt
STUCK_AT_DIR        ?= build/stuck_at
STUCK_AT_THREADS    ?= 8
STUCK_AT_TIMED_SET  ?= subset
STUCK_AT_SUBSET     := 64

STUCK_AT_TIMED_ARGS := $(if $(filter subset,$(STUCK_AT_TIMED_SET)),--subset $(STUCK_AT_SUBSET),)
STUCK_AT_SIM_RUN     = scripts/stuck_at_sim --threads $(STUCK_AT_THREADS)

# Every run of a timed corner has its own timing-check report.
STUCK_AT_CHECK_REPORTS = test -s $(1)/runs.txt || { echo "stuck-at: no run list in $(1)"; exit 1; }; \
	for run in $$(cat $(1)/runs.txt); do $(call TIMING_CHECKS,$$run/timing_checks.txt); done

.PHONY: stuck-at-sim stuck-at-sim-fault stuck-at-stil-fault stuck-at-inject stuck-at-inject-fault stuck-at-replay-fault

# PATTERN SIMULATION
stuck-at-sim: $(FINAL_DIR)/9_final.odb $(SDF_FILES) $(STUCK_AT_STIL)
	test "$(STUCK_AT_TIMED_SET)" = subset -o "$(STUCK_AT_TIMED_SET)" = all
	NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_SIM_RUN) $(FINAL_DIR)/final.v $(STUCK_AT_STIL) $(STUCK_AT_DIR)/zero
	NETLIST_SIM="$(call TIMED_SIM,max,stuck_at_tb.u_dut,$(SDF_DIR)/final_slow.sdf,{report})" \
		$(STUCK_AT_SIM_RUN) $(STUCK_AT_TIMED_ARGS) $(FINAL_DIR)/final.v $(STUCK_AT_STIL) $(STUCK_AT_DIR)/slow
	$(call STUCK_AT_CHECK_REPORTS,$(STUCK_AT_DIR)/slow)
	NETLIST_SIM="$(call TIMED_SIM,min,stuck_at_tb.u_dut,$(SDF_DIR)/final_fast.sdf,{report})" \
		$(STUCK_AT_SIM_RUN) $(STUCK_AT_TIMED_ARGS) $(FINAL_DIR)/final.v $(STUCK_AT_STIL) $(STUCK_AT_DIR)/fast
	$(call STUCK_AT_CHECK_REPORTS,$(STUCK_AT_DIR)/fast)
	@echo "stuck-at-sim: zero delay on the whole set, slow and fast SDF on the $(STUCK_AT_TIMED_SET) set, all passed"

# The zero-delay check must fail on a copy of the pattern file with the first
# cared bit of pattern 1's unload turned over, at that bit alone. The fixed
# subset holds pattern 1.
STUCK_AT_FLIP_DIR := $(STUCK_AT_DIR)/flipped

stuck-at-sim-fault: $(FINAL_DIR)/9_final.odb $(STUCK_AT_STIL)
	rm -rf $(STUCK_AT_FLIP_DIR)
	mkdir -p $(STUCK_AT_FLIP_DIR)
	python3 scripts/stil_vectors.py flip $(STUCK_AT_STIL) $(STUCK_AT_FLIP_DIR)/flipped.stil --pattern 1 \
		> $(STUCK_AT_FLIP_DIR)/flip.txt
	cat $(STUCK_AT_FLIP_DIR)/flip.txt
	if NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_SIM_RUN) --subset $(STUCK_AT_SUBSET) $(FINAL_DIR)/final.v $(STUCK_AT_FLIP_DIR)/flipped.stil \
		$(STUCK_AT_FLIP_DIR)/zero > $(STUCK_AT_FLIP_DIR)/check.log 2>&1; then \
	    cat $(STUCK_AT_FLIP_DIR)/check.log; echo "stuck-at-sim-fault: the flipped bit went unnoticed"; exit 1; \
	fi
	cat $(STUCK_AT_FLIP_DIR)/check.log
	grep -q '^stuck-at sim: FAIL, 1 failed checks' $(STUCK_AT_FLIP_DIR)/check.log
	grep -qE "^stuck-at sim: run_[0-9]+: stuck_at: FAIL, 1 mismatches \(1 against a known value\) in " $(STUCK_AT_FLIP_DIR)/check.log
	bit=$$(awk '{ print $$4 }' $(STUCK_AT_FLIP_DIR)/flip.txt); \
	grep -qE "MISMATCH pattern 1 cycle [0-9]+ bit $$bit expected" $(STUCK_AT_FLIP_DIR)/check.log || \
	    { echo "stuck-at-sim-fault: the mismatch is not at the flipped bit $$bit"; exit 1; }
	@echo "stuck-at-sim-fault: the flipped bit failed the check, and nothing else did"

# STIL RULES
# An output's expectation persists in STIL, so the player refuses a file in
# which a known expectation runs on into a vector that does not assign it, or
# in which a shift vector compares an output that no chain ends at. A copy of
# the pattern file without the shift procedure's reset of the outputs outside
# the chains, and one with such an output compared in the shift vector, must
# each be refused for that reason.
STUCK_AT_STIL_FAULT_DIR := $(STUCK_AT_DIR)/stil_fault

stuck-at-stil-fault: $(STUCK_AT_STIL)
	rm -rf $(STUCK_AT_STIL_FAULT_DIR)
	mkdir -p $(STUCK_AT_STIL_FAULT_DIR)
	for kind in carry shift; do \
	    python3 scripts/stil_vectors.py plant $(STUCK_AT_STIL) $(STUCK_AT_STIL_FAULT_DIR)/$$kind.stil --kind $$kind || exit 1; \
	    if python3 scripts/stil_vectors.py vectors $(STUCK_AT_STIL_FAULT_DIR)/$$kind.stil $(STUCK_AT_STIL_FAULT_DIR)/$$kind \
		--subset 2 > $(STUCK_AT_STIL_FAULT_DIR)/$$kind.log 2>&1; then \
		echo "stuck-at-stil-fault: the planted $$kind went unnoticed"; exit 1; \
	    fi; \
	    cat $(STUCK_AT_STIL_FAULT_DIR)/$$kind.log; \
	done
	grep -qE '(keeps its expectation|more outputs keep their expectations) of line [0-9]+ into a vector that does not assign (it|them), in load_unload' \
		$(STUCK_AT_STIL_FAULT_DIR)/carry.log
	grep -q "a shift vector compares .*, which is no chain's scan output" $(STUCK_AT_STIL_FAULT_DIR)/shift.log
	@echo "stuck-at-stil-fault: the carried expectation and the compare in shift were both refused, each for its own reason"

# FAULT INJECTION
# A stratified sample of the fault list, each fault forced into an
# instrumented copy of the final netlist at zero delay: DT and DI faults on the
# pattern that detects them, AU and ND faults on STUCK_AT_UNDETECTED_SET (the
# whole set of 3,779 patterns takes about 80 CPU minutes a fault).
STUCK_AT_UNDETECTED     ?= 50
STUCK_AT_UNDETECTED_SET ?= subset
STUCK_AT_INJECT_RUN      = scripts/stuck_at_inject --threads $(STUCK_AT_THREADS)
STUCK_AT_UNDETECTED_ARGS := --undetected $(STUCK_AT_UNDETECTED) \
	$(if $(filter subset,$(STUCK_AT_UNDETECTED_SET)),--subset $(STUCK_AT_SUBSET),)

stuck-at-inject: $(FINAL_DIR)/9_final.odb $(STUCK_AT_STIL) $(STUCK_AT_FAULTS)
	test "$(STUCK_AT_UNDETECTED_SET)" = subset -o "$(STUCK_AT_UNDETECTED_SET)" = all
	NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_INJECT_RUN) $(STUCK_AT_UNDETECTED_ARGS) \
		$(FINAL_DIR)/final.v $(STUCK_AT_STIL) $(STUCK_AT_FAULTS) $(STUCK_AT_DIR)/inject

# A DT fault whose one detecting bit the bench masks must fail the injection,
# as that fault alone going undetected.
STUCK_AT_PLANT_DIR := $(STUCK_AT_DIR)/inject_fault

stuck-at-inject-fault: $(FINAL_DIR)/9_final.odb $(STUCK_AT_STIL) $(STUCK_AT_FAULTS)
	mkdir -p $(STUCK_AT_DIR)
	if NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_INJECT_RUN) --plant $(FINAL_DIR)/final.v $(STUCK_AT_STIL) \
		$(STUCK_AT_FAULTS) $(STUCK_AT_PLANT_DIR) > $(STUCK_AT_DIR)/inject_fault.log 2>&1; then \
	    cat $(STUCK_AT_DIR)/inject_fault.log; echo "stuck-at-inject-fault: the masked fault went unnoticed"; exit 1; \
	fi
	cat $(STUCK_AT_DIR)/inject_fault.log
	grep -q '^stuck-at inject: FAIL, 1 failed checks' $(STUCK_AT_DIR)/inject_fault.log
	grep -qE '^stuck-at inject: fault [0-9]+ \(DT .*\): not detected on pattern [0-9]+$$' $(STUCK_AT_DIR)/inject_fault.log
	grep -q 'masked by request' $(STUCK_AT_PLANT_DIR)/faults/*/sim.log
	@echo "stuck-at-inject-fault: the fault with its detecting bit masked failed the injection, and nothing else did"

# A DI fault at a read register's clock leaves its chain's unload unknown and
# is replayed with the register held at 0 and at 1, and one at a read
# register's SCE stuck at 0 is replayed with the macro outputs at 0 and at 1.
# With that chain's expected unload planted at the level that 0 gives, the
# replay at 0 must fail the injection, each time, and nothing else may.
STUCK_AT_REPLAY_DIR := $(STUCK_AT_DIR)/replay_fault
STUCK_AT_MACRO_REPLAY_DIR := $(STUCK_AT_DIR)/macro_replay_fault

stuck-at-replay-fault: $(FINAL_DIR)/9_final.odb $(STUCK_AT_STIL) $(STUCK_AT_FAULTS)
	mkdir -p $(STUCK_AT_DIR)
	if NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_INJECT_RUN) --plant-replay $(FINAL_DIR)/final.v $(STUCK_AT_STIL) \
		$(STUCK_AT_FAULTS) $(STUCK_AT_REPLAY_DIR) > $(STUCK_AT_DIR)/replay_fault.log 2>&1; then \
	    cat $(STUCK_AT_DIR)/replay_fault.log; echo "stuck-at-replay-fault: the planted replay went unnoticed"; exit 1; \
	fi
	cat $(STUCK_AT_DIR)/replay_fault.log
	grep -q '^stuck-at inject: FAIL, 1 failed checks' $(STUCK_AT_DIR)/replay_fault.log
	grep -qE '^stuck-at inject: fault [0-9]+ \(DI flop .*/CLK stuck at [01]\) held at 0: not detected on pattern [0-9]+$$' \
		$(STUCK_AT_DIR)/replay_fault.log
	grep -qE '^stuck-at inject: replay of .*held at 1: [1-9][0-9]* known mismatches' $(STUCK_AT_DIR)/replay_fault.log
	if NETLIST_SIM="$(NETLIST_SIM)" $(STUCK_AT_INJECT_RUN) --plant-macro-replay $(FINAL_DIR)/final.v $(STUCK_AT_STIL) \
		$(STUCK_AT_FAULTS) $(STUCK_AT_MACRO_REPLAY_DIR) > $(STUCK_AT_DIR)/macro_replay_fault.log 2>&1; then \
	    cat $(STUCK_AT_DIR)/macro_replay_fault.log; echo "stuck-at-replay-fault: the planted macro replay went unnoticed"; exit 1; \
	fi
	cat $(STUCK_AT_DIR)/macro_replay_fault.log
	grep -q '^stuck-at inject: FAIL, 1 failed checks' $(STUCK_AT_DIR)/macro_replay_fault.log
	grep -qE '^stuck-at inject: fault [0-9]+ \(DI flop .*/SCE stuck at 0\) macro outputs at 0: not detected on pattern [0-9]+$$' \
		$(STUCK_AT_DIR)/macro_replay_fault.log
	grep -qE '^stuck-at inject: replay of .*macro outputs at 1: [1-9][0-9]* known mismatches' $(STUCK_AT_DIR)/macro_replay_fault.log
	@echo "stuck-at-replay-fault: both replays whose expected unload equals the held level failed the injection, and nothing else did"
