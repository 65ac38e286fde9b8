# HAND-WRITTEN MUTANTS OF THE ADC FIFO READ QUALIFICATION
# Each mutant of rtl/adc_capture.v is built into its own copy of the bench
# under $(ADC_MUTANTS_DIR) and must fail one of the runs listed for it in the
# script; the unmutated copy must pass them all.
ADC_MUTANTS_DIR ?= build/adc_mutants

.PHONY: adc-mutants

adc-mutants: scripts/adc_mutants rtl/adc_capture.v
	rm -rf $(ADC_MUTANTS_DIR)
	scripts/adc_mutants $(ADC_MUTANTS_DIR) | tee $(ADC_MUTANTS_DIR).log
	grep -q '^adc-mutants: PASS' $(ADC_MUTANTS_DIR).log
