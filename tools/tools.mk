# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; exit 1)

# LAYOUT
PNR           := laypnr
PNR_THREADS   := 8
PNR_RUN        = $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# SIMULATION
SIM           := poppy
NETLIST_SIM   := $(SIM) sim -nospecify --top
FOUR_STATE_SIM := $(SIM) sim --top

# Timed netlist simulation: $(1) min or max, $(2) the instance that the SDF
# describes, $(3) the SDF, $(4) the timing-check report. A violated check
# turns its flop's output unknown.
TIMED_SIM      = $(SIM) sim -tchk_xgen -tchk_report $(4) -sdf $(1):$(2)=$(3) --top

# The report holds a header line and one line a violation.
TIMING_CHECKS  = test -s $(1) && test $$(wc -l < $(1)) -eq 1 || { echo "timing checks: $(1) is missing or lists violations"; head -20 $(1); exit 1; }

# The report exists, and every violation it lists is at an instance whose
# name matches the extended regular expression $(2).
TIMING_CHECKS_AT = test -s $(1) && test $$(tail -n +2 $(1) | cut -f 2 | grep -c -v -E -e '$(2)') -eq 0 || { echo "timing checks: $(1) is missing or lists violations outside $(2)"; head -20 $(1); exit 1; }

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_RUN      = EQUIV_THREADS=$(PNR_THREADS) tools/equiv.sh $(1) $(2) $(3)

# Equivalence of two RTL trees with the clock gates read as load enables:
# $(1) work folder, $(2) paired or a mode for free registers, $(3) the older
# tree, $(4) the newer one. The exit is the checker's (0 equal, 1 different).
EQUIV_RTL_RUN  = EQUIV_THREADS=$(PNR_THREADS) tools/equiv_rtl.sh $(1) $(2) $(3) $(4)
