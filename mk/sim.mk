# SCAN CAPTURE AND MEMORY BIST ON THE FINAL NETLIST
# Each test runs with zero delay and with the final layout's delays at the
# slow (maximum) and fast (minimum) corners.
SDF_DIR        ?= build/sdf
SCAN_DIR       ?= build/scan
CAPTURE_DIR    ?= build/scan_capture
BIST_DIR       ?= build/bist
STITCH_NETLIST := $(CAPTURE_DIR)/stitch.v
REFERENCE      := $(CAPTURE_DIR)/reference/response.txt
SDF_FILES      := $(SDF_DIR)/final_slow.sdf $(SDF_DIR)/final_fast.sdf

.PHONY: sdf scan-sim scan-sim-fault scan-capture-sim scan-capture-fault bist-sim bist-sim-fault

# SDF PER CORNER
sdf: $(SDF_FILES)

$(SDF_DIR)/final_%.sdf: PNR_THREADS := 4
$(SDF_DIR)/final_%.sdf: $(FINAL_DIR)/9_final.odb scripts/write_sdf.tcl scripts/sdf_bist_clock.py
	mkdir -p $(SDF_DIR)
	CORNER=$* FLOW_DIR=$(FINAL_DIR) SDF=$(SDF_DIR)/final_$*_layout.sdf \
		$(call PNR_RUN,scripts/write_sdf.tcl,$(SDF_DIR)/final_$*.log)
	python3 scripts/sdf_bist_clock.py $(SDF_DIR)/final_$*_layout.sdf $@

# SCAN SHIFT
# Flush, pattern and flop order of every chain. The chains traced from the
# netlist must equal the stitch's list.
SCAN_CHAINS_FILE ?= $(FINAL_DIR)/scan_chains.txt
SCAN_SIM_RUN      = SCAN_CHAINS_FILE="$(SCAN_CHAINS_FILE)" scripts/scan_sim

scan-sim: $(FINAL_DIR)/9_final.odb $(SDF_FILES)
	NETLIST_SIM="$(NETLIST_SIM)" $(SCAN_SIM_RUN) $(FINAL_DIR)/final.v $(SCAN_DIR)/zero
	mkdir -p $(SCAN_DIR)/slow $(SCAN_DIR)/fast
	rm -f $(SCAN_DIR)/slow/timing_checks.txt $(SCAN_DIR)/fast/timing_checks.txt
	NETLIST_SIM="$(call TIMED_SIM,max,scan_chain_tb.u_dut,$(SDF_DIR)/final_slow.sdf,$(SCAN_DIR)/slow/timing_checks.txt)" \
		$(SCAN_SIM_RUN) $(FINAL_DIR)/final.v $(SCAN_DIR)/slow
	$(call TIMING_CHECKS,$(SCAN_DIR)/slow/timing_checks.txt)
	NETLIST_SIM="$(call TIMED_SIM,min,scan_chain_tb.u_dut,$(SDF_DIR)/final_fast.sdf,$(SCAN_DIR)/fast/timing_checks.txt)" \
		$(SCAN_SIM_RUN) $(FINAL_DIR)/final.v $(SCAN_DIR)/fast
	$(call TIMING_CHECKS,$(SCAN_DIR)/fast/timing_checks.txt)

# Two neighbouring flops of the last chain exchanged in a copy of the final
# netlist keep every length and pin, so they must fail the flop order check
# against the final netlist, at those two positions and nowhere else. A copy
# of the stitch's list with one more flop in its first chain must fail the
# trace's cross-check at that chain alone.
SCAN_SWAP_DIR := $(SCAN_DIR)/swapped

scan-sim-fault: $(FINAL_DIR)/9_final.odb
	rm -rf $(SCAN_SWAP_DIR)
	mkdir -p $(SCAN_SWAP_DIR)/list
	test -s "$(SCAN_CHAINS_FILE)" || { echo "scan-sim-fault: no stitch chain list at '$(SCAN_CHAINS_FILE)'"; exit 1; }
	awk '!done && $$1 == "chain" { $$8 = $$8 + 1; done = 1 } { print }' $(SCAN_CHAINS_FILE) > $(SCAN_SWAP_DIR)/list/scan_chains.txt
	if python3 scripts/scan_compare.py chains $(FINAL_DIR)/final.v $(SCAN_SWAP_DIR)/list \
		--chains-file $(SCAN_SWAP_DIR)/list/scan_chains.txt > $(SCAN_SWAP_DIR)/list/check.log 2>&1; then \
	    echo "scan-sim-fault: the changed chain list went unnoticed"; exit 1; \
	fi
	cat $(SCAN_SWAP_DIR)/list/check.log
	grep -q "chains differ from .* in 1 places" $(SCAN_SWAP_DIR)/list/check.log
	grep -qE '^scan_compare: chain [0-9]+: flops [0-9]+ in the list, [0-9]+ in the netlist$$' $(SCAN_SWAP_DIR)/list/check.log
	python3 scripts/scan_compare.py swap $(FINAL_DIR)/final.v $(SCAN_SWAP_DIR)/final_swapped.v > $(SCAN_SWAP_DIR)/swap.txt
	cat $(SCAN_SWAP_DIR)/swap.txt
	if NETLIST_SIM="$(NETLIST_SIM)" $(SCAN_SIM_RUN) $(SCAN_SWAP_DIR)/final_swapped.v $(SCAN_SWAP_DIR) $(FINAL_DIR)/final.v \
		> $(SCAN_SWAP_DIR)/check.log 2>&1; then \
	    echo "scan-sim-fault: the exchanged flops went unnoticed"; exit 1; \
	fi
	grep -q 'scan: 1 checks failed' $(SCAN_SWAP_DIR)/scan_sim.log
	read word chain word first second rest < $(SCAN_SWAP_DIR)/swap.txt; \
	grep -qE "chain $$chain: 2 of [0-9]+ flops hold another position's bit and 0 are unknown" $(SCAN_SWAP_DIR)/scan_sim.log && \
	grep -qE "chain $$chain: position $$first \(.*\) holds the bit loaded for position $$second$$" $(SCAN_SWAP_DIR)/scan_sim.log && \
	grep -qE "chain $$chain: position $$second \(.*\) holds the bit loaded for position $$first$$" $(SCAN_SWAP_DIR)/scan_sim.log || \
	    { echo "scan-sim-fault: not a failure of the flop order at chain $$chain positions $$first and $$second alone"; exit 1; }
	grep -E '^chain [0-9]+: position|checks failed' $(SCAN_SWAP_DIR)/scan_sim.log
	@echo "scan-sim-fault: the exchanged flops failed the flop order check at their two positions, and nothing else did"

# REFERENCE VIEW
# The scan-stitched netlist ahead of the clock tree, timing repair, routing
# and fill, simulated with zero delay.
$(STITCH_NETLIST): PNR_THREADS := 4
$(STITCH_NETLIST): $(STITCH_ODB) scripts/write_netlist.tcl
	mkdir -p $(CAPTURE_DIR)
	ODB=$< VERILOG=$@ $(call PNR_RUN,scripts/write_netlist.tcl,$(CAPTURE_DIR)/stitch_netlist.log)

$(REFERENCE): $(STITCH_NETLIST) tb/scan/scan_capture_tb.sv tb/scan/macro_bist_enable.sv scripts/scan_sim scripts/scan_compare.py
	NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim capture $< $(CAPTURE_DIR)/reference

# SCAN CAPTURE
# Every run compares every scan flop and output pin, the read registers behind
# the macros included, and fails if any macro's A_BIST_EN moves.
scan-capture-sim: $(REFERENCE) $(FINAL_DIR)/9_final.odb $(SDF_FILES)
	NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim capture $(FINAL_DIR)/final.v $(CAPTURE_DIR)/zero \
		$(STITCH_NETLIST) $(REFERENCE)
	mkdir -p $(CAPTURE_DIR)/slow $(CAPTURE_DIR)/fast
	rm -f $(CAPTURE_DIR)/slow/timing_checks.txt $(CAPTURE_DIR)/fast/timing_checks.txt
	NETLIST_SIM="$(call TIMED_SIM,max,scan_capture_tb.u_dut,$(SDF_DIR)/final_slow.sdf,$(CAPTURE_DIR)/slow/timing_checks.txt)" \
		scripts/scan_sim capture $(FINAL_DIR)/final.v $(CAPTURE_DIR)/slow $(STITCH_NETLIST) $(REFERENCE)
	$(call TIMING_CHECKS,$(CAPTURE_DIR)/slow/timing_checks.txt)
	NETLIST_SIM="$(call TIMED_SIM,min,scan_capture_tb.u_dut,$(SDF_DIR)/final_fast.sdf,$(CAPTURE_DIR)/fast/timing_checks.txt)" \
		scripts/scan_sim capture $(FINAL_DIR)/final.v $(CAPTURE_DIR)/fast $(STITCH_NETLIST) $(REFERENCE)
	$(call TIMING_CHECKS,$(CAPTURE_DIR)/fast/timing_checks.txt)

# $(1) holds a mismatch line for every difference, and each names a bit.
DIFFERING_BITS_ONLY = grep -qE 'scan capture: FAIL, ([0-9]+) mismatches against the reference view \(\1 of them differing bits\)' $(1) \
	|| { echo "$(1): not a failure of differing bits alone"; exit 1; }

# The comparison must fail on a final netlist with one NAND turned into a NOR,
# by differing bits alone and with the A_BIST_EN watch passing, and on a
# reference with one flipped bit.
scan-capture-fault: $(REFERENCE) $(FINAL_DIR)/9_final.odb
	mkdir -p $(CAPTURE_DIR)/fault
	python3 scripts/scan_compare.py plant $(FINAL_DIR)/final.v $(CAPTURE_DIR)/fault/final_planted.v
	if NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim capture $(CAPTURE_DIR)/fault/final_planted.v \
		$(CAPTURE_DIR)/fault $(STITCH_NETLIST) $(REFERENCE); then \
	    echo "scan-capture-fault: the planted gate went unnoticed"; exit 1; \
	fi
	grep -q 'scan: A_BIST_EN held at 0 on all' $(CAPTURE_DIR)/fault/scan_sim.log
	$(call DIFFERING_BITS_ONLY,$(CAPTURE_DIR)/fault/compare.log)
	awk '$$2 == "unload" && $$3 == 1 && !done { $$4 = substr($$4, 1, 99) (substr($$4, 100, 1) == "1" ? "0" : "1") substr($$4, 101); done = 1 } { print }' \
		$(REFERENCE) > $(CAPTURE_DIR)/fault/reference_flipped.txt
	if python3 scripts/scan_compare.py compare $(STITCH_NETLIST) $(REFERENCE) \
		$(STITCH_NETLIST) $(CAPTURE_DIR)/fault/reference_flipped.txt; then \
	    echo "scan-capture-fault: the flipped reference bit went unnoticed"; exit 1; \
	fi
	@echo "scan-capture-fault: both planted faults were found"

# A_BIST_EN WATCH
# A copy of the final netlist with every macro's A_BIST_EN moved back to the
# ungated output of the BIST enable synchronizer, a scan flop, must fail the
# watch in the shift bench and in the capture bench at zero delay. Each failure
# must be that one alone: a crash, a missing file or another failed check
# fails the target.
BIST_ENABLE_FAULT_DIR ?= $(CAPTURE_DIR)/bist_enable_fault
PLANTED_NETLIST := $(BIST_ENABLE_FAULT_DIR)/final_planted.v

# $(1) reports every macro's pin moving and no other failed check.
BIST_ENABLE_MOVED = grep -qE 'scan: A_BIST_EN changed [0-9]+ times on ([0-9]+) of \1 macros' $(1) \
	&& ! grep -qE 'scan: (no SRAM macro found|A_BIST_EN watched on|the A_BIST_EN watch was never armed|A_BIST_EN was not 0)' $(1) \
	|| { echo "$(1): not a failure of the A_BIST_EN watch alone"; exit 1; }

.PHONY: scan-bist-enable-fault
scan-bist-enable-fault: $(FINAL_DIR)/9_final.odb scripts/plant_bist_enable.py
	rm -rf $(BIST_ENABLE_FAULT_DIR)
	mkdir -p $(BIST_ENABLE_FAULT_DIR)
	python3 scripts/plant_bist_enable.py $(FINAL_DIR)/final.v $(PLANTED_NETLIST)
	if NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim $(PLANTED_NETLIST) $(BIST_ENABLE_FAULT_DIR)/shift > /dev/null; then \
	    echo "scan-bist-enable-fault: the shift bench passed the ungated A_BIST_EN"; exit 1; \
	fi
	grep -q 'scan: 1 checks failed' $(BIST_ENABLE_FAULT_DIR)/shift/scan_sim.log
	$(call BIST_ENABLE_MOVED,$(BIST_ENABLE_FAULT_DIR)/shift/scan_sim.log)
	if NETLIST_SIM="$(NETLIST_SIM)" scripts/scan_sim capture $(PLANTED_NETLIST) $(BIST_ENABLE_FAULT_DIR)/capture \
		> $(BIST_ENABLE_FAULT_DIR)/capture.out 2>&1; then \
	    echo "scan-bist-enable-fault: the capture bench passed the ungated A_BIST_EN"; exit 1; \
	fi
	grep -q 'scan capture: .* patterns of .* shifts written' $(BIST_ENABLE_FAULT_DIR)/capture/scan_sim.log
	$(call BIST_ENABLE_MOVED,$(BIST_ENABLE_FAULT_DIR)/capture/scan_sim.log)
	grep -om1 'scan: A_BIST_EN of .* changed to .*' $(BIST_ENABLE_FAULT_DIR)/shift/scan_sim.log
	grep -ohE 'scan: A_BIST_EN changed .*' $(BIST_ENABLE_FAULT_DIR)/shift/scan_sim.log $(BIST_ENABLE_FAULT_DIR)/capture/scan_sim.log
	@echo "scan-bist-enable-fault: the ungated A_BIST_EN fails the watch in both benches, for that reason alone"

# MEMORY BIST
bist-sim: $(FINAL_DIR)/9_final.odb $(SDF_FILES)
	NETLIST_SIM="$(NETLIST_SIM)" scripts/bist_sim $(FINAL_DIR)/final.v $(BIST_DIR)/zero
	mkdir -p $(BIST_DIR)/slow $(BIST_DIR)/fast
	rm -f $(BIST_DIR)/slow/timing_checks.txt $(BIST_DIR)/fast/timing_checks.txt
	NETLIST_SIM="$(call TIMED_SIM,max,bist_tb.u_dut,$(SDF_DIR)/final_slow.sdf,$(BIST_DIR)/slow/timing_checks.txt)" \
		scripts/bist_sim $(FINAL_DIR)/final.v $(BIST_DIR)/slow
	$(call TIMING_CHECKS,$(BIST_DIR)/slow/timing_checks.txt)
	NETLIST_SIM="$(call TIMED_SIM,min,bist_tb.u_dut,$(SDF_DIR)/final_fast.sdf,$(BIST_DIR)/fast/timing_checks.txt)" \
		scripts/bist_sim $(FINAL_DIR)/final.v $(BIST_DIR)/fast
	$(call TIMING_CHECKS,$(BIST_DIR)/fast/timing_checks.txt)

# With read bit 17 of head 3's template stuck at 1 the pass must fail, and
# BIST_RESULT must name that macro alone (flag 3).
bist-sim-fault: $(FINAL_DIR)/9_final.odb
	if NETLIST_SIM="$(NETLIST_SIM)" scripts/bist_sim $(FINAL_DIR)/final.v $(BIST_DIR)/fault 'g_head[3].' 17; then \
	    echo "bist-sim-fault: the stuck bit went unnoticed"; exit 1; \
	fi
	grep -q '^bist: bist_fail 1, BIST_RESULT flags 0x008 done 1' $(BIST_DIR)/fault/bist_sim.log
	@echo "bist-sim-fault: the stuck bit failed the pass and was flagged in head 3's macro alone"
