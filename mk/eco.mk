# RELEASE 1.1
# The RTL and bench of release 1.1 are release 1.0's with the patch in eco/
# applied to a copy. The layout is release 1.0's final database, rebuilt from
# its sources and changed by a metal-only ECO.
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH  := eco/release-1.1.patch
ECO_RTL    := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SYNTH  := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/pienza_stw.v
BASE_SUMS  := eco/release-1.0.sha256

.PHONY: eco-source eco-synth base-rebuilt eco-layout eco-gds

# SOURCES
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(RTL) $(shell find tb -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

$(ECO_RTL): $(ECO_SOURCE)/applied

# SYNTHESIS
# Sign-off compares the ECO netlist with this netlist of the release 1.1 RTL.
# It is never placed: the layout comes from release 1.0.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/applied $(SYNTH_SCRIPT) $(SDC_ALL)
	mkdir -p $(ECO_SYNTH)
	$(call SYNTH_RUN,$(ECO_SYNTH),$(SDC_FUNC),$(ECO_RTL))

# RELEASE 1.0 DATABASE
# The rebuilt final DEF must equal release 1.0's byte for byte.
base-rebuilt: $(ECO_DIR)/base_rebuilt.txt

$(ECO_DIR)/base_rebuilt.txt: $(FLOW_DIR)/final.gds $(BASE_SUMS)
	mkdir -p $(ECO_DIR)
	cd $(FLOW_DIR) && sha256sum --check $(CURDIR)/$(BASE_SUMS) > $(CURDIR)/$@.tmp || { cat $(CURDIR)/$@.tmp; echo "base-rebuilt: release 1.0's database was not rebuilt exactly"; exit 1; }
	mv $@.tmp $@
