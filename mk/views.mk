# HAND-OFF VIEWS
VIEWS_DIR          ?= build/views
VIEWS_WORK         := $(VIEWS_DIR)/work
VIEWS_CORNERS      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES        := func shift bist
VIEWS_TOLERANCE_PS ?= 5
VIEWS_REPORT       ?= $(SIGNOFF_OUT)/report.json

VIEWS_GDS     := $(VIEWS_DIR)/pienza_stw.gds
VIEWS_LEF     := $(VIEWS_DIR)/pienza_stw.lef
VIEWS_NETLIST := $(VIEWS_DIR)/pienza_stw.v $(VIEWS_DIR)/pienza_stw_supply.v
VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pienza_stw_$(corner).spef)
VIEWS_SIGNOFF_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pienza_stw_$(corner)_signoff_extraction.spef)
VIEWS_LIB     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pienza_stw_$(corner).lib)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/pienza_stw_$(mode).sdc)
VIEWS_CHECKS  := $(VIEWS_WORK)/gds_readback.log $(VIEWS_WORK)/abstract_readback.log $(VIEWS_WORK)/netlist_readback.log $(VIEWS_WORK)/timing_readback.log

.PHONY: views views-timing
views: $(VIEWS_DIR)/pienza_stw_stuck_at.stil $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SIGNOFF_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) $(VIEWS_CHECKS) $(VIEWS_DIR)/pinout.csv
views-timing: $(VIEWS_WORK)/timing_readback.log

# GDS
$(VIEWS_GDS): $(FINAL_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_WORK)/gds_readback.log: $(VIEWS_GDS) $(FINAL_DIR)/final.def scripts/views/read_gds.py
	mkdir -p $(VIEWS_WORK)
	klayout -zz -r scripts/views/read_gds.py -rd gds=$< -rd def_file=$(FINAL_DIR)/final.def > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# ABSTRACT AND NETLISTS
$(VIEWS_WORK)/pienza_stw_blocked.lef $(VIEWS_NETLIST) &: $(FINAL_DIR)/9_final.odb flow/views_write.tcl
	mkdir -p $(VIEWS_WORK)
	FLOW_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) $(call PNR_RUN,flow/views_write.tcl,$(VIEWS_WORK)/write.log)
	mv $(VIEWS_DIR)/pienza_stw_blocked.lef $(VIEWS_WORK)/pienza_stw_blocked.lef

$(VIEWS_LEF): $(VIEWS_WORK)/pienza_stw_blocked.lef scripts/views/open_pads.py
	python3 scripts/views/open_pads.py $< $@

$(VIEWS_WORK)/netlist_readback.log: $(VIEWS_NETLIST) scripts/views/readback_netlists.tcl scripts/views/check_views.py
	for netlist in $(notdir $(VIEWS_NETLIST)); do \
	    VIEWS_DIR=$(VIEWS_DIR) NETLIST=$$netlist openroad -exit -no_splash -threads 1 scripts/views/readback_netlists.tcl \
	        > $(VIEWS_WORK)/readback_$$netlist.log 2>&1 || { tail -20 $(VIEWS_WORK)/readback_$$netlist.log; exit 1; }; \
	done
	python3 scripts/views/check_views.py netlists $(foreach netlist,$(notdir $(VIEWS_NETLIST)),$(VIEWS_WORK)/readback_$(netlist).log) > $@.tmp \
		|| { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# PARASITICS
# The hand-off SPEF is the router's extraction of the final database, which
# counts the metal fill, exactly as make fill-timing extracts it. Sign-off's
# extraction of the final DEF, which leaves the fill out, is kept beside it
# under its own name, because it reproduces the signed-off slack.
$(VIEWS_SPEF) &: $(FINAL_DIR)/9_final.odb flow/views_extract.tcl flow/views_corners.tcl flow/setup.tcl flow/scenes.tcl
	mkdir -p $(VIEWS_WORK)
	FLOW_DIR=$(FINAL_DIR) DATABASE=$(FINAL_DIR)/9_final.odb VIEWS_DIR=$(VIEWS_DIR) $(call PNR_RUN,flow/views_extract.tcl,$(VIEWS_WORK)/extract.log) || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_SIGNOFF_SPEF) &: $(FINAL_DIR)/final.def scripts/views/extract_signoff.tcl flow/views_corners.tcl
	mkdir -p $(VIEWS_WORK)
	DEF=$(FINAL_DIR)/final.def VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash -threads 1 scripts/views/extract_signoff.tcl > $(VIEWS_WORK)/extract_signoff.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract_signoff.log; exit 1; }

# CONSTRAINTS
$(VIEWS_DIR)/pienza_stw_%.sdc: constraints/pienza_stw_%.sdc $(SDC_ALL) scripts/views/flatten_sdc.py
	python3 scripts/views/flatten_sdc.py $< $@

# The models carry no board driver on any input, the clock's included.
$(VIEWS_WORK)/model_func.sdc: $(SDC_FUNC) $(SDC_ALL) scripts/views/flatten_sdc.py
	python3 scripts/views/flatten_sdc.py $< $@ --drop set_driving_cell

# TIMING MODELS
# One session a corner: with several corners loaded, the fast model would get
# the slow clock-to-output.
$(VIEWS_DIR)/pienza_stw_%.lib: $(VIEWS_DIR)/pienza_stw_%.spef $(VIEWS_WORK)/model_func.sdc $(FINAL_DIR)/9_final.odb flow/views_timing_model.tcl flow/views_corners.tcl
	CORNER=$* FLOW_DIR=$(FINAL_DIR) SDC=$(VIEWS_WORK)/model_func.sdc SPEF=$< LIBERTY=$@ \
		$(call PNR_RUN,flow/views_timing_model.tcl,$(VIEWS_WORK)/model_$*.log)

$(VIEWS_WORK)/abstract_readback.log: $(VIEWS_LEF) $(VIEWS_LIB) $(FINAL_DIR)/final.def scripts/views/readback_abstract.tcl scripts/views/check_views.py
	VIEWS_DIR=$(VIEWS_DIR) DEF=$(FINAL_DIR)/final.def openroad -exit -no_splash scripts/views/readback_abstract.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	python3 scripts/views/check_views.py liberty $(VIEWS_LIB) >> $@.tmp || { tail -5 $@.tmp; exit 1; }
	grep READBACK $@.tmp
	mv $@.tmp $@

# TIMING FROM THE VIEWS
# The netlist and SDC views are timed with each SPEF, one session for each mode
# at the slow and the fast corner, and every worst setup and hold slack must
# come within VIEWS_TOLERANCE_PS of the run that the SPEF matches: the hand-off
# SPEF that of make fill-timing (FILL_TIMING_DIR), read with the cell Liberty
# that fill-timing reads, and sign-off's extraction that of the sign-off report.
VIEWS_SLOW := $(firstword $(VIEWS_CORNERS))
VIEWS_FAST := $(lastword $(VIEWS_CORNERS))
VIEWS_TIMED := $(foreach corner,$(VIEWS_SLOW) $(VIEWS_FAST),$(foreach mode,$(VIEWS_MODES),$(corner)/$(mode)))
VIEWS_FILLED_READBACK := $(foreach timed,$(VIEWS_TIMED),$(VIEWS_WORK)/timing_filled/$(timed).log)
VIEWS_SIGNOFF_READBACK := $(foreach timed,$(VIEWS_TIMED),$(VIEWS_WORK)/timing_signoff/$(timed).log)
VIEWS_FILL_RECORDS := $(FILL_TIMING_DIR)/slow/slack.txt $(FILL_TIMING_DIR)/fast/slack.txt

$(VIEWS_WORK)/timing_filled/%.log: $(VIEWS_DIR)/pienza_stw.v $(VIEWS_SPEF) $(VIEWS_SDC) scripts/views/readback_timing.tcl flow/views_corners.tcl
	mkdir -p $(@D)
	CORNER=$(*D) MODE=$(*F) CELL_LIBERTY=kit NETLIST=$(VIEWS_DIR)/pienza_stw.v SDC=$(VIEWS_DIR)/pienza_stw_$(*F).sdc \
	    SPEF=$(VIEWS_DIR)/pienza_stw_$(*D).spef openroad -exit -no_splash -threads 1 scripts/views/readback_timing.tcl \
	    > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(VIEWS_WORK)/timing_signoff/%.log: $(VIEWS_DIR)/pienza_stw.v $(VIEWS_SIGNOFF_SPEF) $(VIEWS_SDC) scripts/views/readback_timing.tcl flow/views_corners.tcl
	mkdir -p $(@D)
	CORNER=$(*D) MODE=$(*F) NETLIST=$(VIEWS_DIR)/pienza_stw.v SDC=$(VIEWS_DIR)/pienza_stw_$(*F).sdc \
	    SPEF=$(VIEWS_DIR)/pienza_stw_$(*D)_signoff_extraction.spef openroad -exit -no_splash -threads 1 scripts/views/readback_timing.tcl \
	    > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(VIEWS_WORK)/timing_readback.log: $(VIEWS_FILLED_READBACK) $(VIEWS_SIGNOFF_READBACK) scripts/views/check_views.py $(wildcard $(VIEWS_REPORT) $(VIEWS_FILL_RECORDS))
	python3 scripts/views/check_views.py timing --tolerance-ps $(VIEWS_TOLERANCE_PS) --modes "$(VIEWS_MODES)" \
		--fill-timing $(VIEWS_SLOW)=$(FILL_TIMING_DIR)/slow/slack.txt --fill-timing $(VIEWS_FAST)=$(FILL_TIMING_DIR)/fast/slack.txt \
		--database $(FINAL_DIR)/9_final.odb --report $(VIEWS_REPORT) --def $(FINAL_DIR)/final.def \
		--filled $(VIEWS_FILLED_READBACK) --signoff $(VIEWS_SIGNOFF_READBACK) > $@.tmp \
		|| { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# PINOUT
# The test function column is traced from the final netlist. A pinout with one
# wrong test function must fail the check, by that cell alone.
PINOUT_ARGS = --def $(FINAL_DIR)/final.def --netlist $(FINAL_DIR)/final.v \
	--bond-pad-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --interface doc/interface.rst
PINOUT_INPUTS = test -f $(FINAL_DIR)/final.def -a -f $(FINAL_DIR)/final.v \
	|| { echo "$@: no final DEF or netlist in $(FINAL_DIR)"; exit 1; }
PINOUT_FAULT_DIR ?= $(VIEWS_WORK)/pinout_fault
PINOUT_PLANTED_PIN := scan_in[1]
PINOUT_PLANTED_TEST := scan in 2
.PHONY: pinout pinout-check pinout-check-fault

pinout:
	$(PINOUT_INPUTS)
	python3 scripts/pinout.py $(PINOUT_ARGS) --rst doc/pinout.rst

$(VIEWS_DIR)/pinout.csv: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(SDC_ALL) doc/interface.rst scripts/pinout.py scripts/scan_chains.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pinout.py $(PINOUT_ARGS) --csv $@

pinout-check:
	$(PINOUT_INPUTS)
	python3 scripts/pinout.py $(PINOUT_ARGS) --check doc/pinout.rst

pinout-check-fault:
	$(PINOUT_INPUTS)
	mkdir -p $(PINOUT_FAULT_DIR)
	python3 scripts/pinout.py $(PINOUT_ARGS) --rst $(PINOUT_FAULT_DIR)/pinout.rst --plant-test "$(PINOUT_PLANTED_PIN)=$(PINOUT_PLANTED_TEST)"
	if python3 scripts/pinout.py $(PINOUT_ARGS) --check $(PINOUT_FAULT_DIR)/pinout.rst > $(PINOUT_FAULT_DIR)/check.log 2>&1; then \
	    cat $(PINOUT_FAULT_DIR)/check.log; echo "pinout-check-fault: the wrong test function passed"; exit 1; fi
	cat $(PINOUT_FAULT_DIR)/check.log
	grep -qx 'pinout: FAIL, $(PINOUT_FAULT_DIR)/pinout.rst differs in 1 pad table cells and 0 other lines; make pinout writes it afresh' \
	    $(PINOUT_FAULT_DIR)/check.log || { echo "pinout-check-fault: the copy failed for another reason"; exit 1; }
	grep -qF "($(PINOUT_PLANTED_PIN)), test function: the document gives '$(PINOUT_PLANTED_TEST)'" \
	    $(PINOUT_FAULT_DIR)/check.log || { echo "pinout-check-fault: the failing cell is not the planted one"; exit 1; }
	echo "pinout-check-fault: PASS, the wrong test function fails"
