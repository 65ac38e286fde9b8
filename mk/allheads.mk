# ALL HEADS WRITING
# The second bench runs the workload's set-up, then all eight heads writing
# together while both loops track, on the RTL and on the final netlist with
# zero delay. Each run leaves its log and its record in its own folder.
ALLHEADS_DIR   ?= build/allheads
ALLHEADS_BENCH := $(wildcard tb/allheads/*.sv tb/allheads/*.svh) $(wildcard tb/pienza_stw_tb_*.svh) \
	tb/stw_model_pkg.sv scripts/allheads_sim
ALLHEADS_FAULT := $(ALLHEADS_DIR)/fault

.PHONY: allheads-sim allheads-gatesim allheads-sim-fault

allheads-sim: $(RTL) $(ALLHEADS_BENCH)
	python3 scripts/allheads_template.py --check
	ALLHEADS_SIM="$(FOUR_STATE_SIM)" scripts/allheads_sim $(ALLHEADS_DIR)/rtl $(RTL)

allheads-gatesim: $(FINAL_DIR)/final.v $(ALLHEADS_BENCH)
	python3 scripts/allheads_template.py --check
	ALLHEADS_SIM="$(NETLIST_SIM)" scripts/allheads_sim $(ALLHEADS_DIR)/gate tb/scan/bondpad_70x70.v $(FINAL_DIR)/final.v

# PLANTED FAULTS
# Head 5 alone, chip and model, takes a copy of the template whose third sync
# mark differs in its last bit (window bit 259), and must fail the stream
# check at that head and bit. With head 3 left idle the eight gates are never
# high together. Each run must fail for its own reason and no other.
ONLY_ERROR = test $$(grep -c 'BENCH ERROR' $(1)) -eq 1 && grep -q 'BENCH ERROR.*$(2)' $(1) \
	|| { grep 'BENCH ERROR' $(1); echo "allheads-sim-fault: $(1) does not fail on '$(2)' alone"; exit 1; }

allheads-sim-fault: $(RTL) $(ALLHEADS_BENCH)
	mkdir -p $(ALLHEADS_FAULT)
	awk 'NR == 19 && $$0 == "1010f16b" { $$0 = "1010f16a" } { print }' tests/cases/template_allheads.hex \
		> $(ALLHEADS_FAULT)/template_planted.hex
	test $$(diff tests/cases/template_allheads.hex $(ALLHEADS_FAULT)/template_planted.hex | grep -c '^>') -eq 1
	if ALLHEADS_SIM="$(FOUR_STATE_SIM)" scripts/allheads_sim $(ALLHEADS_FAULT)/template $(RTL) \
		+plant_template=$(ALLHEADS_FAULT)/template_planted.hex +plant_head=5; then \
	    echo "allheads-sim-fault: the changed template bit of head 5 went unnoticed"; exit 1; \
	fi
	$(call ONLY_ERROR,$(ALLHEADS_FAULT)/template/allheads.log,allheads: head 5 bit 259 of the window is 0 at the pins. the template.s is 1)
	if ALLHEADS_SIM="$(FOUR_STATE_SIM)" scripts/allheads_sim $(ALLHEADS_FAULT)/idle $(RTL) +plant_idle=3; then \
	    echo "allheads-sim-fault: the idle head 3 went unnoticed"; exit 1; \
	fi
	$(call ONLY_ERROR,$(ALLHEADS_FAULT)/idle/allheads.log,allheads: the eight write gates were never high together)
	@echo "allheads-sim-fault: PASS, the changed template bit and the idle head each fail the bench for that reason alone"
