# OUTPUT PINS AGAINST RELEASE 2.0 WITH THE LATER CHANGES
# Every bench test but those left out below runs twice, on a bench built
# around the reference of equiv-2-0 (release 2.0's RTL from git history with
# tests/mends applied, in RTL_2_0_DIR) and on one built around rtl/, each
# recording every output pin at every clk edge and change. The two records of
# each test must agree from the first release of rst_n on.
PORT_COMPARE_DIR   ?= build/port_compare
PORT_COMPARE_JOBS  ?= 6
PORT_COMPARE_FAULT := tests/faults/one_cycle_late_host_irq.patch
PLANTED_RTL_DIR    := $(PORT_COMPARE_DIR)/planted

# Tests left out, each with the reason that the log shows (none at present;
# PORT_COMPARE_SKIP_REASON_<test> holds the reason of a test added here).
PORT_COMPARE_SKIP_TESTS :=
PORT_COMPARE_SKIPS = $(foreach test,$(PORT_COMPARE_SKIP_TESTS),--skip $(test) "$(PORT_COMPARE_SKIP_REASON_$(test))")
PORT_COMPARE_RUN   = scripts/port_compare --jobs $(PORT_COMPARE_JOBS) --reference $(RTL_2_0_DIR)/rtl $(PORT_COMPARE_SKIPS)

.PHONY: port-compare port-compare-fault

port-compare: rtl-2.0
	mkdir -p $(PORT_COMPARE_DIR)
	$(PORT_COMPARE_RUN) --label rtl $(PORT_COMPARE_DIR) rtl > $(PORT_COMPARE_DIR)/rtl.log 2>&1; \
	status=$$?; cat $(PORT_COMPARE_DIR)/rtl.log; exit $$status

# A copy of rtl/ with host_irq one clk cycle late must pass the locked bench
# in every test that runs and fail the comparison on host_irq alone.
port-compare-fault: rtl-2.0 $(PORT_COMPARE_FAULT)
	rm -rf $(PLANTED_RTL_DIR)
	mkdir -p $(PLANTED_RTL_DIR)
	cp -r rtl $(PLANTED_RTL_DIR)/rtl
	patch -s -p1 -d $(PLANTED_RTL_DIR) < $(PORT_COMPARE_FAULT)
	if $(PORT_COMPARE_RUN) --label planted $(PORT_COMPARE_DIR) $(PLANTED_RTL_DIR)/rtl \
	    > $(PORT_COMPARE_DIR)/planted.log 2>&1; then \
	    cat $(PORT_COMPARE_DIR)/planted.log; echo "port-compare-fault: the late host_irq went unnoticed"; exit 1; \
	fi
	cat $(PORT_COMPARE_DIR)/planted.log
	grep -qE '^port-compare: FAIL, differences in [0-9]+ of [0-9]+ tests; every one of the [0-9]+ runs ended in BENCH PASS$$' \
	    $(PORT_COMPARE_DIR)/planted.log || { echo "port-compare-fault: not a failure of differences alone"; exit 1; }
	test $$(grep -cE '^[a-z_]+ +bench PASS/PASS ' $(PORT_COMPARE_DIR)/planted.log) -eq \
	    $$(python3 -c 'import json, sys; tests = [run.split("=", 1)[1] for run in json.load(open("design.json"))["bench"]["plusargs"]]; print(len([test for test in tests if test not in sys.argv[1:]]))' $(PORT_COMPARE_SKIP_TESTS)) \
	    || { echo "port-compare-fault: the bench did not pass every test run on the planted copy"; exit 1; }
	! grep -E ' first at ' $(PORT_COMPARE_DIR)/planted.log | grep -vqE ' first at [0-9.]+ ns \(change\): host_irq 1 against 0$$' \
	    || { echo "port-compare-fault: a first difference other than the late host_irq"; exit 1; }
	@echo "port-compare-fault: the locked bench passed the planted copy in every test run, and the comparison found host_irq one cycle late"
