# These checks read the finished layout as it stands and never start the flow.
# A missing layout fails them.

# FLOORPLAN CHECK OF THE ROUTED DESIGN
# Adds the routed-layer item, which holds every signal and clock wire and via
# to Metal1 to Metal5.
FINAL_DEF ?= $(FLOW_DIR)/final.def
.PHONY: check-floorplan-final
check-floorplan-final:
	test -f $(FINAL_DEF) || { echo "check-floorplan-final: no routed design at $(FINAL_DEF)"; exit 1; }
	mkdir -p build/check/floorplan_final
	ROUTED=1 DEF=$(FINAL_DEF) openroad -exit -no_splash -log build/check/floorplan_final/check.log scripts/check_floorplan.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL) |^check_floorplan|Error' build/check/floorplan_final/check.log; exit $$status
