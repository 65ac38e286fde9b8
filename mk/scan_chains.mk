# SCAN CHAINS IN THE INTEGRATION NOTES
# The chain and tester channel tables and the load figures of the integration
# notes must be those traced in the final netlist, the chains must agree with
# the stitch step's list, and a copy of the notes with one chain a flop longer
# must fail.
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
	echo "scan-chains-check-fault: PASS, the wrong flop count fails"
