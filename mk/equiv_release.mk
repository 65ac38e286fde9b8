# RTL EQUIVALENCE WITH RELEASE 2.0
# The RTL in RTL_2_1_DIR against release 2.0's with the four behaviour changes
# that followed release 2.4 applied to it (MENDS_PATCH: the DAC reset entry,
# the first wedge after the datapath reset, the BIST start in the register
# file and the SPI frame restart), with scan_en held at 0 and every library
# clock gate read as the load enable of its flops. A pass shows that nothing
# else changed behaviour since release 2.0. Registers are paired one to one
# unless EQUIV_2_0_MODE names a mode for free registers, which a register with
# no partner in the reference requires.
#
# Each gate also opens while its registers' own reset is asserted, so that
# they take their reset value in a simulation that starts in reset. Those
# registers are held by that reset on every such edge, but the proof compares
# their data pins whatever the reset does, so the copy proved has the reset
# term taken out of the clock gate wrapper. The bench and the pin comparison
# against the same reference cover the term.
RTL_2_0_DIR    := build/release-2.0-mends-rtl
MENDS_PATCH    := tests/mends/release_2_5_on_2_0.patch
RTL_2_1_DIR    ?= rtl
EQUIV_2_0_MODE ?= paired
EQUIV_2_0_DIR  ?= build/equiv_2_0

.PHONY: rtl-2.0 proof-rtl-2.1 equiv-2-0 equiv-2-0-fault

# The patch must apply exactly, with no offset or fuzz, so that a change of
# the patch or of release 2.0's extraction cannot slip through.
rtl-2.0: $(MENDS_PATCH)
	git rev-parse --quiet --verify "$(RELEASE_2.0_COMMIT)^{commit}" > /dev/null \
	    || { echo "rtl-2.0: commit $(RELEASE_2.0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RTL_2_0_DIR)
	mkdir -p $(RTL_2_0_DIR)
	git archive $(RELEASE_2.0_COMMIT) rtl | tar -x -C $(RTL_2_0_DIR)
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(RTL_2_0_DIR) < $(MENDS_PATCH) > $(RTL_2_0_DIR)/patch.log 2>&1 \
	    || { cat $(RTL_2_0_DIR)/patch.log; echo "rtl-2.0: $(MENDS_PATCH) does not apply to release 2.0's RTL"; exit 1; }
	! grep -E 'offset|fuzz' $(RTL_2_0_DIR)/patch.log \
	    || { echo "rtl-2.0: $(MENDS_PATCH) applies only with an offset or fuzz"; exit 1; }

PROOF_RTL_DIR := $(EQUIV_2_0_DIR)_rtl

proof-rtl-2.1:
	rm -rf $(PROOF_RTL_DIR)
	mkdir -p $(PROOF_RTL_DIR)
	cp $(RTL_2_1_DIR)/*.v $(PROOF_RTL_DIR)/
	sed -i 's/\.GATE (enable | ~rst_n),/.GATE (enable),/' $(PROOF_RTL_DIR)/clock_gate.v
	test $$(grep -c '\.GATE (enable),' $(PROOF_RTL_DIR)/clock_gate.v) -eq 1 \
	    || { echo "equiv-2-0: the clock gate wrapper's reset term was not found"; exit 1; }

equiv-2-0: rtl-2.0 proof-rtl-2.1
	$(call EQUIV_RTL_RUN,$(EQUIV_2_0_DIR),$(EQUIV_2_0_MODE),$(RTL_2_0_DIR)/rtl,$(PROOF_RTL_DIR))

# The first clock gate that the reference lacks gets its enable inverted, and
# the proof must then fail with a difference (exit 1) or a point that differs
# between registers that it could not pair (exit 2). A refused job or a tool
# that could not run does not count.
equiv-2-0-fault: rtl-2.0 proof-rtl-2.1 scripts/plant_gate_fault.py
	python3 scripts/plant_gate_fault.py $(RTL_2_0_DIR)/rtl $(PROOF_RTL_DIR) $(EQUIV_2_0_DIR)_fault/rtl
	status=0; \
	$(call EQUIV_RTL_RUN,$(EQUIV_2_0_DIR)_fault/run,$(EQUIV_2_0_MODE),$(RTL_2_0_DIR)/rtl,$(EQUIV_2_0_DIR)_fault/rtl) || status=$$?; \
	if [ $$status -ne 1 ] && [ $$status -ne 2 ]; then echo "equiv-2-0-fault: the planted copy was not found different (exit $$status)"; exit 1; fi; \
	echo "equiv-2-0-fault: the planted copy failed the proof (exit $$status), as required"
