# CLOCK GATE ENABLE DOMAINS
# Every clock gate's enable cone must end at registers of the gate's own
# clock, traced in the functional mode (test_mode at 0) on a netlist.
GATE_DOMAIN_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_DOMAIN_LIBS := --lib $(GATE_DOMAIN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lib $(GATE_DOMAIN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	--macro-lib $(GATE_DOMAIN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	--macro-lib $(GATE_DOMAIN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
GATE_DOMAINS = python3 scripts/gate_enable_domains.py $(1) $(GATE_DOMAIN_LIBS) --constant test_mode=0 --report $(2)

GATE_DOMAIN_NETLIST ?= $(NETLIST)
GATE_DOMAIN_DIR     ?= build/check/gate_domains

.PHONY: gate-domains gate-domains-fault

gate-domains: $(GATE_DOMAIN_NETLIST) scripts/gate_enable_domains.py
	mkdir -p $(GATE_DOMAIN_DIR)
	$(call GATE_DOMAINS,$(GATE_DOMAIN_NETLIST),$(GATE_DOMAIN_DIR)/gate_domains.rpt)

# The planted fault gates FIFO entry 0 on adc_clk with a clk register in the
# enable. Its own synthesis must fail the query at that gate, and at no other.
GATE_FAULT_PATCH := tests/faults/cross_domain_gate_enable.patch
GATE_FAULT_GATE  := u_core.u_adc.entry[0].u_gate.u_gate
GATE_FAULT_DIR   := build/gate_domains_fault

$(GATE_FAULT_DIR)/synth/pienza_stw.v: $(RTL) $(GATE_FAULT_PATCH) $(SYNTH_SCRIPT) $(SDC_ALL)
	rm -rf $(GATE_FAULT_DIR)/rtl $(GATE_FAULT_DIR)/synth
	mkdir -p $(GATE_FAULT_DIR)/synth
	cp -r rtl $(GATE_FAULT_DIR)/rtl
	patch -s -p1 -d $(GATE_FAULT_DIR) < $(GATE_FAULT_PATCH)
	$(call SYNTH_RUN,$(GATE_FAULT_DIR)/synth,$(SDC_FUNC),$(patsubst rtl/%,$(GATE_FAULT_DIR)/rtl/%,$(RTL)))

gate-domains-fault: $(GATE_FAULT_DIR)/synth/pienza_stw.v scripts/gate_enable_domains.py
	status=0; \
	$(call GATE_DOMAINS,$<,$(GATE_FAULT_DIR)/gate_domains.rpt) > $(GATE_FAULT_DIR)/gate_domains.log 2>&1 || status=$$?; \
	grep -E '^FAIL|^gate_enable_domains' $(GATE_FAULT_DIR)/gate_domains.log; \
	test $$status -eq 1 || { echo "gate-domains-fault: the query did not fail (exit $$status)"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(GATE_FAULT_DIR)/gate_domains.log)" -ge 1 || { echo "gate-domains-fault: no gate named"; exit 1; }; \
	if grep '^FAIL' $(GATE_FAULT_DIR)/gate_domains.log | grep -v -F '$(GATE_FAULT_GATE) '; then \
	    echo "gate-domains-fault: gates other than $(GATE_FAULT_GATE) failed"; exit 1; fi; \
	echo "gate-domains-fault: the query failed at $(GATE_FAULT_GATE), as required"
