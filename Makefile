include tools/tools.mk

RTL        ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC   := constraints/pienza_stw_func.sdc
SDC_ALL    := $(wildcard constraints/*.sdc)
SIGNOFF    ?= signoff/pienza_stw.toml
SYNTH_DIR  ?= build/synth
FLOW_DIR   ?= build/flow
NETLIST    := $(SYNTH_DIR)/pienza_stw.v
FLOW_SETUP := flow/setup.tcl
export FLOW_DIR

# The checks read the routed layout in FINAL_DIR, and the scan capture
# reference is the stitched database of the same run.
FINAL_DIR  ?= $(FLOW_DIR)
STITCH_ODB ?= $(FLOW_DIR)/6_stitch.odb

.PHONY: synth floorplan macros scan grid place place-timing flow early equiv check-floorplan clean-flow

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SYNTH_SCRIPT) $(SDC_ALL) scripts/cells_by_unit.py
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH_RUN,$(SYNTH_DIR),$(SDC_FUNC),$(RTL))
	python3 scripts/cells_by_unit.py $@ $(SYNTH_DIR)/cells_by_unit.rpt

# LAYOUT STAGES
floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
scan: $(FLOW_DIR)/3_scan.odb
grid: $(FLOW_DIR)/4_grid.odb
place: $(FLOW_DIR)/5_place.def
flow: place

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/pads.tcl
	mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) $(call PNR_RUN,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/1_floorplan.odb flow/macros.tcl
	$(call PNR_RUN,flow/macros.tcl,$(FLOW_DIR)/2_macros.log)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_macros.odb flow/scan.tcl
	$(call PNR_RUN,flow/scan.tcl,$(FLOW_DIR)/3_scan.log)

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/3_scan.odb flow/grid.tcl
	$(call PNR_RUN,flow/grid.tcl,$(FLOW_DIR)/4_grid.log)

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/4_grid.odb flow/place.tcl $(SDC_ALL)
	SDC=$(SDC_FUNC) $(call PNR_RUN,flow/place.tcl,$(FLOW_DIR)/5_place.log)

# CHECKS
place-timing: $(FLOW_DIR)/5_place.def flow/place_report.tcl
	for mode in func shift bist; do \
	    MODE=$$mode $(call PNR_RUN,flow/place_report.tcl,$(FLOW_DIR)/5_place_$$mode.log) || exit 1; \
	done

early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF) --early $< --out build/check/early

equiv: $(FLOW_DIR)/5_place.def
	$(call EQUIV_RUN,$(FLOW_DIR)/5_place.v,$(SYNTH_DIR)/stages,$(RTL))

check-floorplan: $(FLOW_DIR)/5_place.def
	DEF=$< openroad -exit -no_splash scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# BACK END
.PHONY: stitch cts route

stitch: $(FLOW_DIR)/6_stitch.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_place.def flow/stitch.tcl scripts/scan_order.py
	$(call PNR_RUN,flow/stitch.tcl,$(FLOW_DIR)/6_stitch.log)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_stitch.odb flow/cts.tcl flow/scenes.tcl $(SDC_ALL)
	SDC=$(SDC_FUNC) $(call PNR_RUN,flow/cts.tcl,$(FLOW_DIR)/7_cts.log)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_cts.odb flow/route.tcl flow/scenes.tcl
	SDC=$(SDC_FUNC) $(call PNR_RUN,flow/route.tcl,$(FLOW_DIR)/8_route.log)

# SCAN WIRE
# Cell-to-cell length of every scan link and chain end of the final layout.
.PHONY: scan-wire
scan-wire: $(FINAL_DIR)/9_final.odb scripts/scan_wire.py
	python3 scripts/scan_wire.py $(FINAL_DIR)/final.v $(FINAL_DIR)/final.def

.PHONY: eco finish gds check-spares picture

eco: $(FLOW_DIR)/8_eco.odb
finish: $(FLOW_DIR)/9_final.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_route.odb flow/eco.tcl flow/scenes.tcl
	SDC=$(SDC_FUNC) $(call PNR_RUN,flow/eco.tcl,$(FLOW_DIR)/8_eco.log)

$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_eco.odb flow/finish.tcl flow/scenes.tcl flow/fill.json
	SDC=$(SDC_FUNC) $(call PNR_RUN,flow/finish.tcl,$(FLOW_DIR)/9_final.log)

# The finishing stage writes these after its database.
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/9_final.odb ;

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/9_final.odb scripts/stream_gds.py scripts/fill_gds.py
	klayout -zz -r scripts/stream_gds.py -rd input_def=$(FLOW_DIR)/final.def -rd output_gds=$(FLOW_DIR)/merged.gds
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz \
		-r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(FLOW_DIR)/final.def) \
		-rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(FLOW_DIR)/final.def) \
		-rd input=$(FLOW_DIR)/merged.gds -rd output=$(FLOW_DIR)/sealed.gds
	klayout -zz -r scripts/fill_gds.py -rd input=$(FLOW_DIR)/sealed.gds -rd def=$(FLOW_DIR)/final.def -rd output=$@

# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist against the RTL, with scan_en held at 0 and test_mode
# free, so that the timing repair, the scan stitch and the spare cells are
# covered as well.
.PHONY: final-equiv
final-equiv: $(FINAL_DIR)/9_final.odb $(NETLIST)
	$(call EQUIV_RUN,$(FINAL_DIR)/final.v,$(SYNTH_DIR)/stages,$(RTL))

check-spares: $(FINAL_DIR)/9_final.odb
	DEF=$(FINAL_DIR)/final.def openroad -exit -no_splash scripts/check_spares.tcl

picture: $(FINAL_DIR)/9_final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/final.def IMAGE=$(FINAL_DIR)/layout.png openroad -exit -no_splash scripts/layout_image.tcl
	convert $(FINAL_DIR)/layout.png -resize 800x800 -colors 64 PNG8:doc/layout.png

# FOUR-STATE CHECK
.PHONY: xcheck xcheck-netlist

xcheck:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xcheck build/xcheck/rtl $(RTL)

xcheck-netlist: $(FINAL_DIR)/9_final.odb
	FOUR_STATE_SIM="$(NETLIST_SIM)" scripts/xcheck build/xcheck/netlist tb/scan/bondpad_70x70.v $(FINAL_DIR)/final.v

# IR AT 1.25 TIMES THE WORKLOAD POWER
# Reads the report of a whole sign-off run (SIGNOFF_OUT).
SIGNOFF_OUT ?= build/signoff/full
.PHONY: ir-scaled
ir-scaled:
	python3 scripts/ir_scaled.py $(SIGNOFF_OUT)/report.json

# HAND-OFF, SIMULATION AND CHECK RULES
include $(sort $(wildcard mk/*.mk))

# WHOLE SIGN-OFF
# The layout to its merged GDS, then the whole sign-off run with the project
# checks beside it in two lanes: the stuck-at checks, which share the pattern
# set and run on eight threads, and every other check. The checks that read
# the sign-off report run after it. Each check runs even when an earlier one
# failed, and the target fails if any did. The SDF files are written before
# the lanes start, since both lanes read them.
SIGNOFF_FLAGS ?=
PROJECT_CHECKS ?= final-equiv scan-sim scan-sim-fault scan-capture-sim scan-capture-fault scan-bist-enable-fault \
	bist-sim bist-sim-fault xcheck xcheck-netlist check-floorplan check-floorplan-final \
	check-spares fill-timing pinout-check pinout-check-fault scan-chains-check scan-chains-check-fault spi-margin spi-frame-end spi-frame-end-fault \
	shared-pins-sim shared-pins-sim-fault scan-wire \
	drift-sim drift-sim-fault drift-sim-release-1.1 adc-mutants \
	power-window power-window-fault power-window-duty-fault port-compare port-compare-fault equiv-2-0 equiv-2-0-fault \
	gate-domains gate-domains-fault \
	allheads-sim allheads-sim-fault allheads-gatesim allheads-power allheads-ir allheads-ir-fault
STUCK_AT_CHECKS ?= stuck-at-patterns stuck-at-prove-fault stuck-at-heads-fault stuck-at-sim stuck-at-sim-fault \
	stuck-at-stil-fault stuck-at-inject stuck-at-inject-fault \
	stuck-at-replay-fault
REPORT_CHECKS ?= ir-scaled views power-table power-table-fault allheads-power-table
STUCK_AT_LANE_LOG = $(SIGNOFF_OUT).stuck_at.log

# One lane: every check in $(1), each after the other.
CHECK_LANE = lane=0; for check in $(1); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) || { echo "== $$check FAILED"; lane=1; }; \
	done; exit $$lane

.PHONY: signoff
signoff: gds $(SDF_FILES)
	status=0; \
	mkdir -p $(dir $(SIGNOFF_OUT)); \
	rm -f $(SIGNOFF_OUT).log $(STUCK_AT_LANE_LOG); \
	( signoff run $(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 ) & signoff_pid=$$!; \
	( $(call CHECK_LANE,$(STUCK_AT_CHECKS)) ) > $(STUCK_AT_LANE_LOG) 2>&1 & stuck_at_pid=$$!; \
	( $(call CHECK_LANE,$(PROJECT_CHECKS)) ) || status=1; \
	wait $$stuck_at_pid || status=1; \
	echo "== stuck-at lane"; \
	cat $(STUCK_AT_LANE_LOG); \
	wait $$signoff_pid || status=1; \
	echo "== signoff run $(SIGNOFF)"; \
	cat $(SIGNOFF_OUT).log; \
	( $(call CHECK_LANE,$(REPORT_CHECKS)) ) || status=1; \
	exit $$status
