# SCAN CHAINS IN THE INTEGRATION NOTES
# The chain table and the load figures of the integration notes must be those
# traced in the final netlist, and a copy of the notes with one chain a flop
# longer must fail.
SCAN_CHAINS_DIR ?= build/check/scan_chains
SCAN_CHAINS_DOC := doc/integration.rst
SCAN_CHAINS_HEADER := chain | scan input | scan output | flops | shift cycles a load | load at 20 MHz

.PHONY: scan-chains scan-chains-check scan-chains-check-fault

scan-chains:
	python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DOC) --write $(SCAN_CHAINS_DOC)

scan-chains-check:
	test -f $(FINAL_DIR)/final.v || { echo "scan-chains-check: no final netlist at $(FINAL_DIR)/final.v"; exit 1; }
	python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DOC)

scan-chains-check-fault:
	test -f $(FINAL_DIR)/final.v || { echo "scan-chains-check-fault: no final netlist at $(FINAL_DIR)/final.v"; exit 1; }
	mkdir -p $(SCAN_CHAINS_DIR)
	python3 scripts/rst_tables.py $(SCAN_CHAINS_DOC) $(SCAN_CHAINS_DIR)/wrong_count.rst "Test mode and scan" "$(SCAN_CHAINS_HEADER)" 1 3 +1
	if python3 scripts/scan_chains.py $(FINAL_DIR)/final.v $(SCAN_CHAINS_DIR)/wrong_count.rst > $(SCAN_CHAINS_DIR)/wrong_count.log; then \
	    cat $(SCAN_CHAINS_DIR)/wrong_count.log; echo "scan-chains-check-fault: a wrong flop count passed"; exit 1; fi
	cat $(SCAN_CHAINS_DIR)/wrong_count.log
	grep -q '^scan-chains: FAIL, $(SCAN_CHAINS_DIR)/wrong_count.rst differs from the chains' $(SCAN_CHAINS_DIR)/wrong_count.log \
	    || { echo "scan-chains-check-fault: the copy failed for another reason"; exit 1; }
	test "$$(grep -c '^-[^-]' $(SCAN_CHAINS_DIR)/wrong_count.log)" = 1 \
	    || { echo "scan-chains-check-fault: the copy differs in more than the changed count"; exit 1; }
	echo "scan-chains-check-fault: PASS, the wrong flop count fails"
