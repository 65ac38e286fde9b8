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

# METAL-ONLY ECO
# The connection edit and the incremental route on release 1.0's final
# database, then the finishing stage of release 1.0 (filler check, metal fill,
# final views) in the ECO's own folder.
eco-layout: $(ECO_FLOW)/9_final.odb
eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/8_eco.odb: $(ECO_DIR)/base_rebuilt.txt eco/bist_select.tcl eco/edit.tcl flow/scenes.tcl
	mkdir -p $(ECO_FLOW)
	BASE_DB=$(FLOW_DIR)/9_final.odb FLOW_DIR=$(ECO_FLOW) SDC=$(SDC_FUNC) \
		$(call PNR_RUN,eco/bist_select.tcl,$(ECO_FLOW)/8_eco.log)

$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/8_eco.odb flow/finish.tcl flow/scenes.tcl flow/fill.json
	FLOW_DIR=$(ECO_FLOW) SDC=$(SDC_FUNC) $(call PNR_RUN,flow/finish.tcl,$(ECO_FLOW)/9_final.log)

# SCAN CAPTURE REFERENCE
# The same connection edit on a copy of release 1.0's stitched database.
$(ECO_FLOW)/6_stitch.odb: $(ECO_DIR)/base_rebuilt.txt eco/stitch_edit.tcl eco/edit.tcl
	mkdir -p $(ECO_FLOW)
	BASE_DB=$(FLOW_DIR)/6_stitch.odb FLOW_DIR=$(ECO_FLOW) $(call PNR_RUN,eco/stitch_edit.tcl,$(ECO_FLOW)/6_stitch.log)

# EQUIVALENCE OF THE ECO NETLIST
# Release 1.1's final netlist against its RTL, with scan_en held at 0 and
# test_mode free.
.PHONY: eco-equiv
eco-equiv: $(ECO_FLOW)/9_final.odb $(ECO_NETLIST)
	$(call EQUIV_RUN,$(ECO_FLOW)/final.v,$(ECO_SYNTH)/stages,$(ECO_RTL))
