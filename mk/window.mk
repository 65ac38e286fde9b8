# POWER WINDOW
# The configured window must be the workload run's tracking stretch, and a
# copy of the configuration with the window opened 2 us early must fail. The
# write-gate table of the integration notes must be the run's, and a copy of
# the notes with one duty changed must fail.
WINDOW_DIR ?= build/power_window
WINDOW_DOC := doc/integration.rst
WINDOW_DEPENDS := scripts/power_window scripts/rst_tables.py tb/power/window_monitor.sv $(SIGNOFF)

.PHONY: power-window power-window-fault power-window-table power-window-duty-fault

power-window: $(WINDOW_DEPENDS)
	scripts/power_window $(WINDOW_DIR) $(SIGNOFF) --doc $(WINDOW_DOC)

power-window-table: $(WINDOW_DEPENDS)
	scripts/power_window $(WINDOW_DIR) $(SIGNOFF) --doc $(WINDOW_DOC) --write-doc

power-window-fault: $(WINDOW_DEPENDS)
	mkdir -p $(WINDOW_DIR)
	sed -e 's/^from_ns = .*/from_ns = 354915/' $(SIGNOFF) > $(WINDOW_DIR)/early.toml
	if scripts/power_window $(WINDOW_DIR) $(WINDOW_DIR)/early.toml > $(WINDOW_DIR)/early.log; then \
	    cat $(WINDOW_DIR)/early.log; echo "power-window-fault: a window opened before the release passed"; exit 1; fi
	cat $(WINDOW_DIR)/early.log
	grep -q '^power-window: FAIL, the window opens at 354915.000 ns, not within' $(WINDOW_DIR)/early.log \
	    || { echo "power-window-fault: the early window failed for another reason"; exit 1; }
	echo "power-window-fault: PASS, the early window fails"

# Head 0's duty is raised by ten points in the copy.
power-window-duty-fault: $(WINDOW_DEPENDS)
	mkdir -p $(WINDOW_DIR)
	python3 scripts/rst_tables.py $(WINDOW_DOC) $(WINDOW_DIR)/wrong_duty.rst "Power while tracking" \
	    "head | write gate high | write windows opened" 0 1 +10
	if scripts/power_window $(WINDOW_DIR) $(SIGNOFF) --doc $(WINDOW_DIR)/wrong_duty.rst > $(WINDOW_DIR)/wrong_duty.log; then \
	    cat $(WINDOW_DIR)/wrong_duty.log; echo "power-window-duty-fault: a wrong write-gate duty passed"; exit 1; fi
	cat $(WINDOW_DIR)/wrong_duty.log
	grep -q '^power-window: FAIL, the write-gate table in $(WINDOW_DIR)/wrong_duty.rst is not the run' $(WINDOW_DIR)/wrong_duty.log \
	    || { echo "power-window-duty-fault: the changed table failed for another reason"; exit 1; }
	grep -q '^power-window: $(WINDOW_DIR)/wrong_duty.rst gives head 0 as' $(WINDOW_DIR)/wrong_duty.log \
	    || { echo "power-window-duty-fault: the changed row is not the one named"; exit 1; }
	echo "power-window-duty-fault: PASS, the changed duty fails"
