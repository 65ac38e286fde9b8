# SHARED SCAN PINS ON THE FINAL NETLIST
# Every output that a chain shares carries its chain's last flop with
# test_mode and scan_en high, and its function in capture, in the functional
# mode and in memory BIST, at zero delay.
SHARED_PINS_DIR ?= build/shared_pins
SHARED_PINS_CHAINS ?= $(FINAL_DIR)/scan_chains.txt
SHARED_PINS_PLANTED := $(SHARED_PINS_DIR)/fault/final_planted.v

.PHONY: shared-pins-sim shared-pins-sim-fault

shared-pins-sim: $(FINAL_DIR)/final.v scripts/shared_pins.py scripts/scan_chains.py
	NETLIST_SIM="$(NETLIST_SIM)" scripts/shared_pins_sim $(FINAL_DIR)/final.v $(SHARED_PINS_CHAINS) $(SHARED_PINS_DIR)/zero

# A copy of the final netlist whose select gates have their scan_en input
# tied high, so that test_mode alone selects the chain, must fail in capture
# alone: every shared pin shows its select high there, and every pin whose
# multiplexer inputs differ shows its chain instead of its function.
shared-pins-sim-fault: $(FINAL_DIR)/final.v scripts/shared_pins.py scripts/scan_chains.py
	rm -rf $(SHARED_PINS_DIR)/fault
	mkdir -p $(SHARED_PINS_DIR)/fault
	python3 scripts/shared_pins.py plant $(FINAL_DIR)/final.v $(SHARED_PINS_PLANTED) --stitch-report $(SHARED_PINS_CHAINS)
	if NETLIST_SIM="$(NETLIST_SIM)" scripts/shared_pins_sim $(SHARED_PINS_PLANTED) $(SHARED_PINS_CHAINS) $(SHARED_PINS_DIR)/fault \
	    > $(SHARED_PINS_DIR)/fault/run.log 2>&1; then \
	    cat $(SHARED_PINS_DIR)/fault/run.log; echo "shared-pins-sim-fault: the select of test_mode alone passed"; exit 1; fi
	log=$(SHARED_PINS_DIR)/fault/shared_pins.log; \
	grep '^shared pins: [^,]*: [0-9]* cycles' $$log || { tail -20 $$log; echo "shared-pins-sim-fault: the bench did not finish"; exit 1; }; \
	shared=$$(sed -n 's/^localparam int SHARED = \([0-9]*\);/\1/p' $(SHARED_PINS_DIR)/fault/shared_pins_map.svh); \
	same=$$(grep -c 'so its multiplexer.s inputs never differ' $$log); \
	grep -qE "^shared pins: capture: [0-9]+ cycles, $$shared pins failed \($$((shared - same)) by their value, $$shared by their select\)" $$log \
	    || { echo "shared-pins-sim-fault: not every shared pin failed in capture by its select, and by its value where its inputs differ"; exit 1; }; \
	for state in shift "function from a load" function BIST; do \
	    grep -qE "^shared pins: $$state: [0-9]+ cycles, 0 pins failed" $$log \
	        || { echo "shared-pins-sim-fault: the planted select failed in $$state too"; exit 1; }; \
	done; \
	test "$$(grep -c 'never saw its function and chain differ' $$log)" = 0 \
	    || { echo "shared-pins-sim-fault: a pin was not tested in capture"; exit 1; }; \
	grep -m3 'shared pins: capture, .* its function' $$log; \
	echo "shared-pins-sim-fault: PASS, the select of test_mode alone fails in capture alone, on every shared pin"
