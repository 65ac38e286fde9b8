# BASE LAYERS OF RELEASE 1.1
# Release 1.1 may change wires, vias and metal fill only. Every other layer of
# its merged GDS must equal release 1.0's, and the components, rows and die of
# its final DEF must be release 1.0's. Both layouts are read as they stand, and
# a missing one fails the check.
BASE_DIR    ?= build/check/base
LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: base-compare base-compare-fault

base-compare:
	mkdir -p $(BASE_DIR)
	status=0; \
	python3 scripts/compare_def.py $(FLOW_DIR)/final.def $(FINAL_DIR)/final.def > $(BASE_DIR)/def.log 2>&1 || status=1; \
	cat $(BASE_DIR)/def.log; \
	klayout -zz -r scripts/compare_base.py -rd before=$(FLOW_DIR)/final.gds -rd after=$(FINAL_DIR)/final.gds \
	    -rd layer_table=$(LAYER_TABLE) > $(BASE_DIR)/gds.log 2>&1 || status=1; \
	cat $(BASE_DIR)/gds.log; \
	grep -q '^DEF PLACEMENT PASS' $(BASE_DIR)/def.log || status=1; \
	grep -q '^GDS BASE LAYERS PASS' $(BASE_DIR)/gds.log || status=1; \
	exit $$status

# PLANTED FAULTS
# The GDS comparison must fail on Activ alone when one Activ box is added to a
# copy of release 1.1's GDS, and the DEF comparison on the location of one
# logic cell moved by a site in a copy of its DEF.
BASE_FAULT_DIR := $(BASE_DIR)/fault

base-compare-fault:
	test -f $(FINAL_DIR)/final.gds -a -f $(FINAL_DIR)/final.def || { echo "base-compare-fault: no layout in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(BASE_FAULT_DIR)

	klayout -zz -r scripts/plant_activ.py -rd input=$(FINAL_DIR)/final.gds -rd output=$(BASE_FAULT_DIR)/planted.gds
	if klayout -zz -r scripts/compare_base.py -rd before=$(FLOW_DIR)/final.gds -rd after=$(BASE_FAULT_DIR)/planted.gds \
	    -rd layer_table=$(LAYER_TABLE) > $(BASE_FAULT_DIR)/gds.log 2>&1; then \
	    cat $(BASE_FAULT_DIR)/gds.log; echo "base-compare-fault: the planted Activ box went unnoticed"; exit 1; \
	fi
	grep -E 'FAIL|^    at|compared in' $(BASE_FAULT_DIR)/gds.log
	grep -qx 'GDS BASE LAYERS FAIL: 1/0' $(BASE_FAULT_DIR)/gds.log && \
	grep -qE '^Activ\.drawing .* FAIL: differs \(XOR 1 polygons, 1\.000 um2, 0 texts\)$$' $(BASE_FAULT_DIR)/gds.log || \
	    { echo "base-compare-fault: the GDS comparison failed, but not on the planted Activ box alone"; exit 1; }

	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !done && /\+ PLACED \( / && $$3 !~ /^sg13g2_(fill|decap|antenna)/ { \
	        for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 480; break } \
	        print $$2 > "$(BASE_FAULT_DIR)/moved.txt"; done = 1 } { print }' \
	    $(FINAL_DIR)/final.def > $(BASE_FAULT_DIR)/moved.def
	test -s $(BASE_FAULT_DIR)/moved.txt || { echo "base-compare-fault: no placed logic cell to move"; exit 1; }
	if python3 scripts/compare_def.py $(FLOW_DIR)/final.def $(BASE_FAULT_DIR)/moved.def > $(BASE_FAULT_DIR)/def.log 2>&1; then \
	    cat $(BASE_FAULT_DIR)/def.log; echo "base-compare-fault: the moved cell $$(cat $(BASE_FAULT_DIR)/moved.txt) went unnoticed"; exit 1; \
	fi
	cat $(BASE_FAULT_DIR)/def.log
	grep -qx 'components with another location: 1' $(BASE_FAULT_DIR)/def.log && \
	grep -qF "    $$(cat $(BASE_FAULT_DIR)/moved.txt): (" $(BASE_FAULT_DIR)/def.log && \
	test $$(grep -cE ': [1-9][0-9]*$$' $(BASE_FAULT_DIR)/def.log) -eq 1 || \
	    { echo "base-compare-fault: the DEF comparison failed, but not on the moved cell alone"; exit 1; }
	@echo "base-compare-fault: the planted Activ box and the moved cell were both found"
