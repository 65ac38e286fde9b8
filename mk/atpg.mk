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

# The test time is taken at the netlist's longest chain unless this is set,
# as for an estimate of more chains on an earlier netlist.
ATPG_SHIFT_LENGTH ?=
ATPG_ARGS := --generator $(QUAIGH) --threads $(ATPG_THREADS) $(if $(ATPG_SHIFT_LENGTH),--shift-length $(ATPG_SHIFT_LENGTH),)

$(QUAIGH):
	command -v cargo > /dev/null || { echo "stuck-at: cargo is not installed"; exit 1; }
	CARGO_TARGET_DIR=$(QUAIGH_ROOT)/target cargo install quaigh --version $(QUAIGH_VERSION) --locked \
		--root $(QUAIGH_ROOT) -j $(ATPG_THREADS)
	$@ --version

# The script keeps its results while the netlist and the scripts are
# unchanged, so the rule runs it every time and it decides.
.PHONY: stuck-at-patterns
stuck-at-patterns: $(FINAL_DIR)/9_final.odb $(QUAIGH) scripts/stuck_at_generate scripts/stuck_at_model.py \
		scripts/stuck_at_prove.py scripts/stuck_at_merge.py
	python3 scripts/stuck_at_generate $(FINAL_DIR)/final.v $(ATPG_DIR) $(ATPG_ARGS)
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

# SHARED HEAD PATTERNS
# The head patterns are generated for the first head and copied to the
# others by register name. A copy that writes one head's register to the
# next head's bits must fail the generator's copy check, which finds each
# head's counterpart of the first head's bits from register names apart from
# the copy and compares them in every shared pattern. The detection table
# beside it compares each head's detections with the first head's. The group
# patterns are copied so that the generator does not run again.
HEADS_PLANT_DIR := $(ATPG_DIR)/heads_planted

.PHONY: stuck-at-heads-fault
stuck-at-heads-fault: stuck-at-patterns
	rm -rf $(HEADS_PLANT_DIR)
	mkdir -p $(HEADS_PLANT_DIR)
	cp -r $(ATPG_DIR)/groups $(HEADS_PLANT_DIR)/groups
	if python3 scripts/stuck_at_generate $(FINAL_DIR)/final.v $(HEADS_PLANT_DIR) $(ATPG_ARGS) --plant-head-copy \
		> $(HEADS_PLANT_DIR)/generate.log 2>&1; then \
	    cat $(HEADS_PLANT_DIR)/generate.log; echo "stuck-at-heads-fault: the planted copy went unnoticed"; exit 1; \
	fi
	grep -E '^stuck_at: (planted copy|head [0-9]+:)' $(HEADS_PLANT_DIR)/generate.log
	tail -1 $(HEADS_PLANT_DIR)/generate.log
	victim=$$(sed -n 's/^stuck_at: planted copy: head \([0-9]*\) .*/\1/p' $(HEADS_PLANT_DIR)/generate.log); \
	failed=$$(tail -1 $(HEADS_PLANT_DIR)/generate.log | grep '^stuck_at: shared head copy:' | \
		grep -oE 'head [0-9]+ differs' | tr '\n' ' '); \
	test -n "$$victim" -a "$$failed" = "head $$victim differs " || \
	    { echo "stuck-at-heads-fault: expected head $$victim alone to fail the copy check, found '$$failed'"; exit 1; }
	@echo "stuck-at-heads-fault: the planted copy differs from the first head in its head alone and failed the copy check"
