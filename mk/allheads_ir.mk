# ALL HEADS WRITING
# Sign-off's power and IR over the all-heads stretch, from the second
# configuration. The run holds two checks, so it ends in SIGNOFF PARTIAL and
# make allheads-ir reads its report beside the bench's record of its run on
# the final netlist (make allheads-gatesim).
ALLHEADS_SIGNOFF  ?= signoff/pienza_stw_allheads.toml
ALLHEADS_OUT      ?= build/signoff_allheads
ALLHEADS_GATE_DIR ?= build/allheads/gate
ALLHEADS_IR_DIR   ?= build/check/allheads_ir
ALLHEADS_THREADS  ?= 4
ALLHEADS_LIMITS   := signoff/pienza_stw.limits.toml
ALLHEADS_CHECK     = scripts/allheads_ir --config $(ALLHEADS_SIGNOFF) --limits $(ALLHEADS_LIMITS)

.PHONY: allheads-power allheads-ir allheads-ir-fault allheads-ir-fault-gate allheads-ir-fault-acquisition \
	allheads-ir-fault-missing allheads-power-table

allheads-power:
	mkdir -p $(dir $(ALLHEADS_OUT))
	start=$$(date +%s); \
	signoff run $(ALLHEADS_SIGNOFF) --only power,ir -j $(ALLHEADS_THREADS) --out $(ALLHEADS_OUT) > $(ALLHEADS_OUT).log 2>&1; \
	status=$$?; \
	echo "allheads-power: $$(( $$(date +%s) - start )) s with -j $(ALLHEADS_THREADS)" >> $(ALLHEADS_OUT).log; \
	cat $(ALLHEADS_OUT).log; \
	exit $$status

allheads-ir:
	$(ALLHEADS_CHECK) $(ALLHEADS_OUT) $(ALLHEADS_GATE_DIR)

# PLANTED WINDOWS
# Each plant runs the check on copies of the report and the record, and must
# fail it for its own reason.
ALLHEADS_PLANT = \
	rm -rf $(ALLHEADS_IR_DIR)/$(1); \
	scripts/allheads_ir_plant $(1) $(ALLHEADS_OUT) $(ALLHEADS_GATE_DIR) $(ALLHEADS_IR_DIR)/$(1) || exit 1; \
	if $(ALLHEADS_CHECK) $(ALLHEADS_IR_DIR)/$(1)/signoff $(ALLHEADS_IR_DIR)/$(1)/gate > $(ALLHEADS_IR_DIR)/$(1).log; then \
	    cat $(ALLHEADS_IR_DIR)/$(1).log; echo "allheads-ir-fault: the $(1) plant passed"; exit 1; fi; \
	cat $(ALLHEADS_IR_DIR)/$(1).log; \
	grep -q -E '$(2)' $(ALLHEADS_IR_DIR)/$(1).log \
	    || { echo "allheads-ir-fault: the $(1) plant failed for another reason"; exit 1; }; \
	echo "allheads-ir-fault: PASS, the $(1) plant fails"

allheads-ir-fault-gate:
	$(call ALLHEADS_PLANT,gate_low,^allheads-ir: FAIL. head 3.s write gate is low from .* inside the window$$)

allheads-ir-fault-acquisition:
	$(call ALLHEADS_PLANT,acquisition,^allheads-ir: FAIL. the window opens at .* during the loops. acquisition)

allheads-ir-fault-missing:
	$(call ALLHEADS_PLANT,no_report,^allheads-ir: FAIL. no sign-off report at )
	$(call ALLHEADS_PLANT,no_figure,^allheads-ir: FAIL. .* prints no FIGURE allheads_first_ns$$)

allheads-ir-fault: allheads-ir-fault-gate allheads-ir-fault-acquisition allheads-ir-fault-missing

# POWER BY CLASS
# The all-heads stretch beside the tracking window of the main sign-off run.
TRACKING_POWER_DIR ?= $(SIGNOFF_OUT)

allheads-power-table:
	python3 scripts/power_table.py $(TRACKING_POWER_DIR) $(FINAL_DIR) --label "tracking" \
	    --compare $(ALLHEADS_OUT) $(FINAL_DIR) --compare-label "all heads" --out build/check/power_table_allheads
