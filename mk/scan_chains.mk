# SCAN CHAINS IN THE INTEGRATION NOTES
# The chain and tester channel tables and the load figures of the integration
# notes must be those traced in the final netlist, the chains must agree with
# the stitch step's list, and every shared output's multiplexer must be
# selected by test_mode AND scan_en. Three planted copies must fail, each for
# its own reason: the notes with one chain a flop longer, the stitch list
# with one chain a flop shorter, and the netlist with the select gates'
# scan_en input tied high.
SCAN_CHAINS_DIR ?= build/check/scan_chains
SCAN_CHAINS_DOC := doc/integration.rst
SCAN_CHAINS_HEADER := chain | scan input | scan output | flops | shift cycles a load | load at 20 MHz
SCAN_CHAINS_STITCH := $(FINAL_DIR)/scan_chains.txt
SCAN_CHAINS_INPUTS = test -f $(FINAL_DIR)/final.v -a -f $(SCAN_CHAINS_STITCH) \
	|| { echo "$@: no final netlist at $(FINAL_DIR)/final.v or no chain list at $(SCAN_CHAINS_STITCH)"; exit 1; }

.PHONY: scan-chains scan-chains-check scan-chains-check-fault

scan-chains:
	$(SCAN_CHAINS_INPUTS)
	python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DOC) --stitch-report $(SCAN_CHAINS_STITCH) --write $(SCAN_CHAINS_DOC)

scan-chains-check:
	$(SCAN_CHAINS_INPUTS)
	python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DOC) --stitch-report $(SCAN_CHAINS_STITCH)

scan-chains-check-fault:
	$(SCAN_CHAINS_INPUTS)
	mkdir -p $(SCAN_CHAINS_DIR)
	python3 scripts/rst_tables.py $(SCAN_CHAINS_DOC) $(SCAN_CHAINS_DIR)/wrong_count.rst "Test mode and scan" "$(SCAN_CHAINS_HEADER)" 1 3 +1
	if python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DIR)/wrong_count.rst --stitch-report $(SCAN_CHAINS_STITCH) \
	    > $(SCAN_CHAINS_DIR)/wrong_count.log; then \
	    cat $(SCAN_CHAINS_DIR)/wrong_count.log; echo "scan-chains-check-fault: a wrong flop count passed"; exit 1; fi
	cat $(SCAN_CHAINS_DIR)/wrong_count.log
	grep -q '^scan-chains: FAIL, $(SCAN_CHAINS_DIR)/wrong_count.rst differs from the chains' $(SCAN_CHAINS_DIR)/wrong_count.log \
	    || { echo "scan-chains-check-fault: the copy failed for another reason"; exit 1; }
	test "$$(grep -c '^-[^-]' $(SCAN_CHAINS_DIR)/wrong_count.log)" = 1 \
	    || { echo "scan-chains-check-fault: the copy differs in more than the changed count"; exit 1; }
	awk '$$1 == "chain" && $$2 == 1 { $$8 = $$8 - 1 } { print }' $(SCAN_CHAINS_STITCH) > $(SCAN_CHAINS_DIR)/wrong_list.txt
	if python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DOC) --stitch-report $(SCAN_CHAINS_DIR)/wrong_list.txt \
	    > $(SCAN_CHAINS_DIR)/wrong_list.log 2>&1; then \
	    cat $(SCAN_CHAINS_DIR)/wrong_list.log; echo "scan-chains-check-fault: a wrong chain list passed"; exit 1; fi
	cat $(SCAN_CHAINS_DIR)/wrong_list.log
	grep -q '^scan-chains: the netlist.s chains differ from $(SCAN_CHAINS_DIR)/wrong_list.txt' $(SCAN_CHAINS_DIR)/wrong_list.log \
	    && test "$$(grep -c '^chain [0-9]*: stitch' $(SCAN_CHAINS_DIR)/wrong_list.log)" = 1 \
	    || { echo "scan-chains-check-fault: the chain list failed for another reason"; exit 1; }
	python3 scripts/shared_pins.py plant $(FINAL_DIR)/final.v $(SCAN_CHAINS_DIR)/test_mode_select.v > /dev/null
	if python3 scripts/scan_chains.py $(SCAN_CHAINS_DIR)/test_mode_select.v $(SCAN_CHAINS_DOC) --stitch-report $(SCAN_CHAINS_STITCH) \
	    > $(SCAN_CHAINS_DIR)/test_mode_select.log 2>&1; then \
	    cat $(SCAN_CHAINS_DIR)/test_mode_select.log; echo "scan-chains-check-fault: a select of test_mode alone passed"; exit 1; fi
	cat $(SCAN_CHAINS_DIR)/test_mode_select.log
	grep -q '^scan-chains: the multiplexer of .* not by test_mode AND scan_en' $(SCAN_CHAINS_DIR)/test_mode_select.log \
	    || { echo "scan-chains-check-fault: the planted select failed for another reason"; exit 1; }
	echo "scan-chains-check-fault: PASS, the wrong flop count, the wrong chain list and the select of test_mode alone fail"
