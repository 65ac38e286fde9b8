# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# LAYOUT
PNR           := laypnr
PNR_THREADS   := 8
PNR_RUN        = $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# SIMULATION
SIM           := poppy

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_REF      = $(SYNTH) ref --top $(1) -o $(2) $(3)
EQUIV_RUN      = $(EQUIV) --config $(1)
