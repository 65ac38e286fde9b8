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

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_RUN      = tools/equiv.sh $(1) $(2) $(3)
