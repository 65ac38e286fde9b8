# RTL EQUIVALENCE WITH RELEASE 2.0
# The RTL in RTL_2_1_DIR against release 2.0's, with scan_en held at 0 and
# every library clock gate read as the load enable of its flops. Registers are
# paired one to one unless EQUIV_2_0_MODE names a mode for free registers,
# which a register with no partner in release 2.0 requires.
RELEASE_2.0_COMMIT := bd0f02d
RTL_2_0_DIR    := build/release-2.0-rtl
RTL_2_1_DIR    ?= rtl
EQUIV_2_0_MODE ?= paired
EQUIV_2_0_DIR  ?= build/equiv_2_0

.PHONY: rtl-2.0 equiv-2-0 equiv-2-0-fault

rtl-2.0:
	git rev-parse --quiet --verify "$(RELEASE_2.0_COMMIT)^{commit}" > /dev/null \
	    || { echo "rtl-2.0: commit $(RELEASE_2.0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RTL_2_0_DIR)
	mkdir -p $(RTL_2_0_DIR)
	git archive $(RELEASE_2.0_COMMIT) rtl | tar -x -C $(RTL_2_0_DIR)

equiv-2-0: rtl-2.0
	$(call EQUIV_RTL_RUN,$(EQUIV_2_0_DIR),$(EQUIV_2_0_MODE),$(RTL_2_0_DIR)/rtl,$(RTL_2_1_DIR))

# The first clock gate that release 2.0 lacks gets its enable inverted, and
# the proof must then fail with a difference (exit 1) or a point that differs
# between registers that it could not pair (exit 2). A refused job or a tool
# that could not run does not count.
equiv-2-0-fault: rtl-2.0 scripts/plant_gate_fault.py
	python3 scripts/plant_gate_fault.py $(RTL_2_0_DIR)/rtl $(RTL_2_1_DIR) $(EQUIV_2_0_DIR)_fault/rtl
	status=0; \
	$(call EQUIV_RTL_RUN,$(EQUIV_2_0_DIR)_fault/run,$(EQUIV_2_0_MODE),$(RTL_2_0_DIR)/rtl,$(EQUIV_2_0_DIR)_fault/rtl) || status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "equiv-2-0-fault: the planted copy was not found different (exit $$status)"; exit 1; fi; \
	echo "equiv-2-0-fault: the planted copy failed the proof (exit $$status), as required"
