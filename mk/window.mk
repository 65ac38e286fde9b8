# POWER WINDOW
# The configured window must be the workload run's tracking stretch, and a
# copy of the configuration with the window opened 2 us early must fail.
WINDOW_DIR ?= build/power_window

.PHONY: power-window power-window-fault

power-window: scripts/power_window tb/power/window_monitor.sv $(SIGNOFF)
	scripts/power_window $(WINDOW_DIR) $(SIGNOFF)

power-window-fault: scripts/power_window tb/power/window_monitor.sv $(SIGNOFF)
	mkdir -p $(WINDOW_DIR)
	sed -e 's/^from_ns = .*/from_ns = 354915/' $(SIGNOFF) > $(WINDOW_DIR)/early.toml
	if scripts/power_window $(WINDOW_DIR) $(WINDOW_DIR)/early.toml > $(WINDOW_DIR)/early.log; then \
	    cat $(WINDOW_DIR)/early.log; echo "power-window-fault: a window opened before the release passed"; exit 1; fi
	cat $(WINDOW_DIR)/early.log
	grep -q '^power-window: FAIL, the window opens at 354915.000 ns, not within' $(WINDOW_DIR)/early.log \
	    || { echo "power-window-fault: the early window failed for another reason"; exit 1; }
	echo "power-window-fault: PASS, the early window fails"
