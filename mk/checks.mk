# These checks read the finished layout as it stands and never start the flow.
# A missing layout fails them.

# FLOORPLAN CHECK OF THE ROUTED DESIGN
# Adds the routed-layer item, which holds every signal and clock wire and via
# to Metal1 to Metal5.
FINAL_DEF ?= $(FINAL_DIR)/final.def
.PHONY: check-floorplan-final
check-floorplan-final:
	test -f $(FINAL_DEF) || { echo "check-floorplan-final: no routed design at $(FINAL_DEF)"; exit 1; }
	mkdir -p build/check/floorplan_final
	ROUTED=1 DEF=$(FINAL_DEF) openroad -exit -no_splash -log build/check/floorplan_final/check.log scripts/check_floorplan.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL) |^check_floorplan|Error' build/check/floorplan_final/check.log; exit $$status

# TIMING WITH FILL IN THE EXTRACTION
# Every mode at the slow and fast corners, one corner a session, from the
# router's extraction of the final database with its metal fill.
FILL_TIMING_DIR ?= build/check/fill_timing
FILL_TIMING_SDC ?= $(SDC_FUNC)
.PHONY: fill-timing
fill-timing: PNR_THREADS := 4
fill-timing:
	test -f $(FINAL_DIR)/9_final.odb || { echo "fill-timing: no final database at $(FINAL_DIR)/9_final.odb"; exit 1; }
	status=0; \
	for corner in slow fast; do \
	    mkdir -p $(FILL_TIMING_DIR)/$$corner; \
	    REPORT_DIR=$(FILL_TIMING_DIR)/$$corner DATABASE=$(FINAL_DIR)/9_final.odb CORNER=$$corner SDC=$(FILL_TIMING_SDC) \
	        $(call PNR_RUN,flow/fill_timing.tcl,$(FILL_TIMING_DIR)/$$corner/fill_timing.log) || status=1; \
	    grep -E '^Fill shapes|^scene|^(func|shift|bist)_(slow|fast) |^FILL TIMING|^Error|^\[ERROR' $(FILL_TIMING_DIR)/$$corner/fill_timing.log || status=1; \
	done; \
	exit $$status

# FILL IN THE SIGN-OFF EXTRACTION
# Sign-off's slack check and the router's extraction on a stable copy of the
# final layout, with its metal fill and without.
EXTRACT_DIR := build/extract
.PHONY: fill-study
fill-study: PNR_THREADS := 2
fill-study:
	test -f $(FINAL_DIR)/9_final.odb -a -f $(FINAL_DIR)/final.def || { echo "fill-study: no final layout in $(FINAL_DIR)"; exit 1; }
	mkdir -p $(EXTRACT_DIR)
	cp $(FINAL_DIR)/final.def $(EXTRACT_DIR)/fill.def
	cp $(FINAL_DIR)/9_final.odb $(EXTRACT_DIR)/9_final.odb
	sed '/^FILLS /,/^END FILLS/d' $(EXTRACT_DIR)/fill.def > $(EXTRACT_DIR)/nofill.def
	for layout in fill nofill; do \
	    sed 's|^def = .*|def = "$(EXTRACT_DIR)/'$$layout'.def"|' $(SIGNOFF) > $(EXTRACT_DIR)/$$layout.toml || exit 1; \
	    signoff run $(EXTRACT_DIR)/$$layout.toml --only slack -j 2 --out $(EXTRACT_DIR)/signoff_$$layout || exit 1; \
	done
	for layout in fill nofill; do \
	    for corner in slow fast; do \
	        mkdir -p $(EXTRACT_DIR)/flow_$${layout}_$$corner; \
	        REPORT_DIR=$(EXTRACT_DIR)/flow_$${layout}_$$corner DATABASE=$(EXTRACT_DIR)/9_final.odb CORNER=$$corner SDC=$(SDC_FUNC) \
	            WITHOUT_FILL=$$([ $$layout = nofill ] && echo 1 || echo 0) \
	            $(call PNR_RUN,flow/fill_timing.tcl,$(EXTRACT_DIR)/flow_$${layout}_$$corner/run.log); \
	        grep -q '^FILL TIMING' $(EXTRACT_DIR)/flow_$${layout}_$$corner/run.log || exit 1; \
	    done; \
	done
	python3 scripts/spef_net_caps.py $(EXTRACT_DIR)/signoff_fill/parasitics/typ_1p20V_25C.spef $(EXTRACT_DIR)/signoff_nofill/parasitics/typ_1p20V_25C.spef \
	    $(EXTRACT_DIR)/flow_fill_slow/nominal.spef $(EXTRACT_DIR)/flow_nofill_slow/nominal.spef
