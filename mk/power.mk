# REGISTER BANK DUTY
# Load-enable and change duty of every register bank of the RTL in RTL_DIR
# over the power window of the workload run.
RTL_DIR          ?= rtl
BANK_DUTY_DIR    ?= build/bank_duty/$(subst /,_,$(RTL_DIR))
BANK_DUTY_TABLE  ?= $(BANK_DUTY_DIR)/bank_duty.rst
BANK_DUTY_LABEL  ?= $(RTL_DIR)
BANK_DUTY_MONITORS := $(wildcard tb/power/*.sv)

.PHONY: bank-duty
bank-duty: scripts/bank_duty scripts/bench_build $(BANK_DUTY_MONITORS)
	scripts/bank_duty $(RTL_DIR) $(BANK_DUTY_DIR) --table $(BANK_DUTY_TABLE) \
		--csv $(BANK_DUTY_DIR)/bank_duty.csv --label "$(BANK_DUTY_LABEL)"
