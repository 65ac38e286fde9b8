# POWER BY CLASS AND UNIT
# Reads the per-instance report of a sign-off run with the power check
# (POWER_DIR) against the layout it was taken on (FINAL_DIR). With
# COMPARE_POWER_DIR and COMPARE_FINAL_DIR the two layouts are set side by side.
POWER_DIR         ?= $(SIGNOFF_OUT)
POWER_LABEL       ?= 2.1
COMPARE_POWER_DIR ?=
COMPARE_FINAL_DIR ?=
COMPARE_LABEL     ?= 2.1
POWER_TABLE_DIR   ?= build/check/power_table
POWER_TABLE_COMPARE := $(if $(COMPARE_POWER_DIR),--compare $(COMPARE_POWER_DIR) $(COMPARE_FINAL_DIR) --compare-label $(COMPARE_LABEL))

.PHONY: power-table power-table-fault
power-table:
	python3 scripts/power_table.py $(POWER_DIR) $(FINAL_DIR) --label $(POWER_LABEL) $(POWER_TABLE_COMPARE) --out $(POWER_TABLE_DIR)

# A report cut short must fail: with its last tenth of lines dropped it no
# longer covers the netlist, and with their power set to zero instead it no
# longer adds up to sign-off's power_mw.
power-table-fault:
	test -f $(POWER_DIR)/power/instances.tsv -a -f $(POWER_DIR)/report.json || { echo "power-table-fault: no power report in $(POWER_DIR)"; exit 1; }
	for fault in dropped zeroed; do \
	    mkdir -p $(POWER_TABLE_DIR)/fault/$$fault/power; \
	    cp $(POWER_DIR)/report.json $(POWER_TABLE_DIR)/fault/$$fault/report.json; \
	    awk -F '\t' -v OFS='\t' -v fault=$$fault 'NR == FNR { lines = NR; next } \
	        FNR > 1 && FNR > 0.9 * lines { if (fault == "dropped") next; $$3 = $$4 = $$5 = $$6 = 0 } { print }' \
	        $(POWER_DIR)/power/instances.tsv $(POWER_DIR)/power/instances.tsv > $(POWER_TABLE_DIR)/fault/$$fault/power/instances.tsv; \
	    if python3 scripts/power_table.py $(POWER_TABLE_DIR)/fault/$$fault $(FINAL_DIR) > $(POWER_TABLE_DIR)/fault/$$fault/power_table.log 2>&1; then \
	        echo "power-table-fault: the $$fault report went unnoticed"; exit 1; \
	    fi; \
	done
	grep 'power_table: the netlist and .* differ' $(POWER_TABLE_DIR)/fault/dropped/power_table.log
	grep -q '^POWER TABLE FAIL' $(POWER_TABLE_DIR)/fault/zeroed/power_table.log
	grep 'total differs' $(POWER_TABLE_DIR)/fault/zeroed/power_table.log
	@echo "power-table-fault: the dropped lines and the zeroed lines both failed the table"

# LEAF CLOCK BUFFER SLEW
# Slew at the leaf buffers and their sinks from the flow's extraction, as
# built and with every leaf buffer swapped for LEAF_SWAP, at the typical and
# slow corners.
LEAF_SLEW_DIR ?= build/check/leaf_slew
LEAF_SWAP     ?= sg13g2_buf_2
.PHONY: leaf-slew
leaf-slew:
	test -f $(FINAL_DIR)/final.def -a -f $(FINAL_DIR)/final.spef || { echo "leaf-slew: no final.def and final.spef in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(LEAF_SLEW_DIR)
	status=0; \
	for corner in typ_1p20V_25C slow_1p08V_125C; do \
	    for swap in "" $(LEAF_SWAP); do \
	        log=$(LEAF_SLEW_DIR)/$${corner}_$${swap:-built}.log; \
	        CORNER=$$corner SWAP=$$swap DEF=$(FINAL_DIR)/final.def SPEF=$(FINAL_DIR)/final.spef SDC=$(SDC_FUNC) \
	            openroad -exit -no_splash -threads 1 scripts/leaf_slew.tcl > $$log 2>&1 || status=1; \
	        grep -A5 '^LEAF SLEW' $$log || status=1; \
	    done; \
	done; \
	exit $$status
