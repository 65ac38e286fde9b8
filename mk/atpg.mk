# STUCK-AT PATTERN GENERATION
# The generator comes from crates.io and is built into a folder of its own.
# Version 0.0.6 builds its SAT solver from a git host at compile time, which
# this machine cannot reach, so 0.0.5 (solver sources in the crates) is used.
QUAIGH_VERSION ?= 0.0.5
QUAIGH_ROOT    ?= build/quaigh
QUAIGH         := $(QUAIGH_ROOT)/bin/quaigh
ATPG_DIR       ?= build/atpg
VIEWS_DIR      ?= build/views
ATPG_THREADS   ?= 8
STUCK_AT_STIL  := $(ATPG_DIR)/pienza_stw_stuck_at.stil
STUCK_AT_FAULTS := $(ATPG_DIR)/faults.txt

$(QUAIGH):
	command -v cargo > /dev/null || { echo "stuck-at: cargo is not installed"; exit 1; }
	CARGO_TARGET_DIR=$(QUAIGH_ROOT)/target cargo install quaigh --version $(QUAIGH_VERSION) --locked \
		--root $(QUAIGH_ROOT) -j $(ATPG_THREADS)
	$@ --version

# The script keeps its results while the netlist and the scripts are
# unchanged, so the rule runs it every time and it decides.
.PHONY: stuck-at-patterns
stuck-at-patterns: $(FINAL_DIR)/9_final.odb $(QUAIGH) scripts/stuck_at_generate scripts/stuck_at_model.py \
		scripts/stuck_at_prove.py
	python3 scripts/stuck_at_generate $(FINAL_DIR)/final.v $(ATPG_DIR) --generator $(QUAIGH) \
		--threads $(ATPG_THREADS)
	test -s $(STUCK_AT_STIL) && test -s $(STUCK_AT_FAULTS) && test -s $(ATPG_DIR)/summary.rst
	sed -n '4p' $(ATPG_DIR)/summary.rst
	sed -n '/^Redundancy proof/,$$p' $(ATPG_DIR)/summary.rst | grep -E '^[0-9]'

$(STUCK_AT_STIL) $(STUCK_AT_FAULTS): stuck-at-patterns ;

$(VIEWS_DIR)/pienza_stw_stuck_at.stil: stuck-at-patterns
	mkdir -p $(VIEWS_DIR)
	cp $(STUCK_AT_STIL) $@
	cp $(ATPG_DIR)/summary.rst $(VIEWS_DIR)/pienza_stw_stuck_at_summary.rst

# REDUNDANCY PROOF
# The generator proves every fault it would call redundant. Three planted
# faults, chosen from the netlist and fed to the same proof, must each take
# their class: one that a pattern of another group detects (not RE), one seen
# only at a template SRAM write-data bit (AU) and one seen only with scan_en
# high in capture (AU).
.PHONY: stuck-at-prove-fault
stuck-at-prove-fault: stuck-at-patterns
	rm -rf $(ATPG_DIR)/planted
	python3 scripts/stuck_at_prove.py $(FINAL_DIR)/final.v $(STUCK_AT_FAULTS) $(ATPG_DIR)/planted \
		--checker $(QUAIGH) --threads $(ATPG_THREADS)
