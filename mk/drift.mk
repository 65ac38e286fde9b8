# TIMED DRIFT OF THE ADC RETURN CLOCK
# The final netlist with the layout's delays at the slow (maximum) and fast
# (minimum) corners. From each start phase, adc_clk drifts later past the
# underflow in one run and earlier past the overflow in another, in steps
# (ps per adc_clk period) finer than a flop's setup and hold window. Every
# read register load must equal its pin sample, in order, up to each flag
# and again after the restart, and no timing check may fail.
SDF_DIR       ?= build/sdf
DRIFT_DIR     ?= build/drift
DRIFT_PHASES  ?= 8.2 3.0
DRIFT_STEP    ?= 10
DRIFT_LATER   ?= 24.0
DRIFT_EARLIER ?= -95.0
DRIFT_SDF     := $(DRIFT_DIR)/sdf/final_slow.sdf $(DRIFT_DIR)/sdf/final_fast.sdf

# The first stage of every pointer and toggle synchronizer of the FIFO.
DRIFT_FIRST_STAGES := u_core\.u_adc\.u_[a-z_]+_sync\.stage1(\[[0-9]+\])?\$$.*

# $(1) netlist, $(2) SDF, $(3) min or max, $(4) work folder, $(5) start phase
# in ns, $(6) drift in ns, $(7) the flag due
DRIFT_RUN = rm -rf $(4) && mkdir -p $(4) && \
	NETLIST_SIM="$(call TIMED_SIM,$(3),drift_tb.u_dut,$(2),$(4)/timing_checks.txt)" \
	scripts/drift_sim $(1) $(4) +phase=$(5) +drift=$(6) +step=$(DRIFT_STEP) +flag=$(7)

.PHONY: drift-sim drift-sim-fault drift-sim-release-1.1

# SDF OF THE DRIFT RUN
$(DRIFT_DIR)/sdf/final_%.sdf: $(SDF_DIR)/final_%.sdf scripts/sdf_drift.py
	mkdir -p $(@D)
	python3 scripts/sdf_drift.py $< $@ '$(DRIFT_FIRST_STAGES)'

# DRIFT RUNS
drift-sim: $(FINAL_DIR)/9_final.odb $(DRIFT_SDF)
	for corner in slow fast; do \
	    delays=$$(test $$corner = slow && echo max || echo min); \
	    for phase in $(DRIFT_PHASES); do \
	        for direction in later earlier; do \
	            work=$(DRIFT_DIR)/$$corner/$${direction}_$$phase; \
	            if [ $$direction = later ]; then drift=$(DRIFT_LATER); flag=underflow; else drift=$(DRIFT_EARLIER); flag=overflow; fi; \
	            echo "== $$corner corner, start phase $$phase ns, drift to $$drift ns"; \
	            $(call DRIFT_RUN,$(FINAL_DIR)/final.v,$(DRIFT_DIR)/sdf/final_$$corner.sdf,$$delays,$$work,$$phase,$$drift,$$flag) || exit 1; \
	            $(call TIMING_CHECKS,$$work/timing_checks.txt); \
	        done; \
	    done; \
	done

# The run must fail on a sample whose head bits are unknown at the pins, and
# on a wrong word due, each at the read register and for that reason alone.
drift-sim-fault: $(FINAL_DIR)/9_final.odb $(DRIFT_SDF)
	for fault in unknown_sample corrupt_sample; do \
	    work=$(DRIFT_DIR)/fault/$$fault; \
	    if $(call DRIFT_RUN,$(FINAL_DIR)/final.v,$(DRIFT_DIR)/sdf/final_slow.sdf,max,$$work,8.2,2.0,underflow) +$$fault=60 > /dev/null; then \
	        echo "drift-sim-fault: the $$fault went unnoticed"; exit 1; \
	    fi; \
	    $(call TIMING_CHECKS,$$work/timing_checks.txt); \
	    grep '^drift: FAIL' $$work/drift_sim.log; \
	done
	grep -q '^drift: FAIL at the read register, .*sample_head [01]*x' $(DRIFT_DIR)/fault/unknown_sample/drift_sim.log
	grep -q '^drift: FAIL at the read register, .* delivered, .*(sample_fringe\[0\])$$' $(DRIFT_DIR)/fault/corrupt_sample/drift_sim.log
	@echo "drift-sim-fault: the unknown head bits and the wrong word due both failed the run at the read register"

# RELEASE 1.1
# Release 1.1's read side reads on schedule whether the synchronized write
# pointer shows the entry or not. Its later runs must fail at the read
# register (a wrong or unknown word there, or a timing check failed at one of
# its flops) and nowhere else. The release is built from its own commit of
# this repository's history, in a clone of its own.
RELEASE_1_1_DIR    ?= build/release-1.1
RELEASE_1_1_COMMIT := a67c681
RELEASE_1_1_FINAL  := $(RELEASE_1_1_DIR)/build/eco/flow
RELEASE_1_1_SDF    := $(RELEASE_1_1_DIR)/build/sdf
RELEASE_1_1_DRIFT  := $(DRIFT_DIR)/release-1.1

$(RELEASE_1_1_FINAL)/final.v $(RELEASE_1_1_SDF)/final_slow.sdf $(RELEASE_1_1_SDF)/final_fast.sdf &:
	test -d $(RELEASE_1_1_DIR)/.git || git clone --quiet $(CURDIR) $(RELEASE_1_1_DIR)
	git -C $(RELEASE_1_1_DIR) checkout --quiet $(RELEASE_1_1_COMMIT)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_1_DIR) eco-layout sdf FLOW_DIR=build/flow PNR_THREADS=$(PNR_THREADS)

$(RELEASE_1_1_DRIFT)/sdf/final_%.sdf: $(RELEASE_1_1_SDF)/final_%.sdf scripts/sdf_drift.py
	mkdir -p $(@D)
	python3 scripts/sdf_drift.py $< $@ '$(DRIFT_FIRST_STAGES)'

drift-sim-release-1.1: $(RELEASE_1_1_FINAL)/final.v $(RELEASE_1_1_DRIFT)/sdf/final_slow.sdf $(RELEASE_1_1_DRIFT)/sdf/final_fast.sdf
	for corner in slow fast; do \
	    delays=$$(test $$corner = slow && echo max || echo min); \
	    for phase in $(DRIFT_PHASES); do \
	        work=$(RELEASE_1_1_DRIFT)/$$corner/later_$$phase; \
	        if $(call DRIFT_RUN,$(RELEASE_1_1_FINAL)/final.v,$(RELEASE_1_1_DRIFT)/sdf/final_$$corner.sdf,$$delays,$$work,$$phase,$(DRIFT_LATER),underflow) > /dev/null; then \
	            echo "drift-sim-release-1.1: release 1.1 passed at the $$corner corner from start phase $$phase ns"; exit 1; \
	        fi; \
	        grep -q '^drift: FAIL at the read register, ' $$work/drift_sim.log \
	            || { echo "drift-sim-release-1.1: $$work/drift_sim.log: not a failure at the read register"; grep '^drift' $$work/drift_sim.log; exit 1; }; \
	        $(call TIMING_CHECKS_AT,$$work/timing_checks.txt,\.u_core\.u_adc\.sample_); \
	        echo "== $$corner corner, start phase $$phase ns"; \
	        grep -h '^drift: FAIL' $$work/drift_sim.log; \
	        tail -n +2 $$work/timing_checks.txt; \
	    done; \
	done
	@echo "drift-sim-release-1.1: release 1.1 failed every later run at its read register, and nowhere else"
