# SPI HOST MARGIN
# The latest arrival on spi_mosi and spi_cs_n that still meets setup or
# recovery at the slow corner, against the sampling spi_sclk edge at the pins.
# The final layout is timed in the func mode with the router's extraction,
# metal fill included, as make fill-timing times it.
SPI_MARGIN_DIR ?= build/check/spi_margin
SPI_MARGIN_SDC ?= $(SDC_FUNC)
.PHONY: spi-margin
spi-margin: PNR_THREADS := 4
spi-margin:
	test -f $(FINAL_DIR)/9_final.odb || { echo "spi-margin: no final database at $(FINAL_DIR)/9_final.odb"; exit 1; }
	mkdir -p $(SPI_MARGIN_DIR)
	rm -f $(SPI_MARGIN_DIR)/spi_margin.txt
	FLOW_DIR=$(FINAL_DIR) REPORT_DIR=$(SPI_MARGIN_DIR) DATABASE=$(FINAL_DIR)/9_final.odb SDC=$(SPI_MARGIN_SDC) \
	    $(call PNR_RUN,scripts/spi_margin.tcl,$(SPI_MARGIN_DIR)/spi_margin.log) || { tail -5 $(SPI_MARGIN_DIR)/spi_margin.log; exit 1; }
	cat $(SPI_MARGIN_DIR)/spi_margin.txt

# SPI FRAME END
# A rise of spi_cs_n with the 48th spi_sclk edge must reach what that edge
# samples for the word (the D pins of the received word and request toggle,
# and the word gate's enable) only through timed data paths. With clear and
# preset arcs timed, no path may run from spi_cs_n through a clear or preset
# pin to those pins on the final layout. The fault run moves the counter and
# accept flag back onto spi_cs_n's own clear, as they were in release 2.4,
# and must fail on those paths.
SPI_FRAME_END_DIR ?= build/check/spi_frame_end
SPI_CLEAR_PIN ?= u_core.u_reset.u_spi_mux.u_mux/X
.PHONY: spi-frame-end spi-frame-end-fault
spi-frame-end: PNR_THREADS := 4
spi-frame-end:
	test -f $(FINAL_DIR)/9_final.odb || { echo "spi-frame-end: no final database at $(FINAL_DIR)/9_final.odb"; exit 1; }
	mkdir -p $(SPI_FRAME_END_DIR)
	rm -f $(SPI_FRAME_END_DIR)/spi_frame_end.txt
	FLOW_DIR=$(SPI_FRAME_END_DIR) REPORT_DIR=$(SPI_FRAME_END_DIR) DATABASE=$(FINAL_DIR)/9_final.odb \
	    SPEF=$(FINAL_DIR)/final.spef SDC=$(SDC_FUNC) PLANT= \
	    $(call PNR_RUN,scripts/spi_frame_end.tcl,$(SPI_FRAME_END_DIR)/spi_frame_end.log) || { tail -5 $(SPI_FRAME_END_DIR)/spi_frame_end.log; exit 1; }
	grep -E '^(paths found|timed data paths)' $(SPI_FRAME_END_DIR)/spi_frame_end.txt

spi-frame-end-fault: PNR_THREADS := 4
spi-frame-end-fault:
	test -f $(FINAL_DIR)/9_final.odb || { echo "spi-frame-end-fault: no final database at $(FINAL_DIR)/9_final.odb"; exit 1; }
	mkdir -p $(SPI_FRAME_END_DIR)/fault
	rm -f $(SPI_FRAME_END_DIR)/fault/spi_frame_end.txt
	if FLOW_DIR=$(SPI_FRAME_END_DIR)/fault REPORT_DIR=$(SPI_FRAME_END_DIR)/fault DATABASE=$(FINAL_DIR)/9_final.odb \
	    SPEF=$(FINAL_DIR)/final.spef SDC=$(SDC_FUNC) PLANT=$(SPI_CLEAR_PIN) \
	    $(call PNR_RUN,scripts/spi_frame_end.tcl,$(SPI_FRAME_END_DIR)/fault/spi_frame_end.log); then \
	    echo "spi-frame-end-fault: the counter on spi_cs_n's clear went unnoticed"; exit 1; \
	fi
	grep -q '^planted: [0-9]* clear pins moved' $(SPI_FRAME_END_DIR)/fault/spi_frame_end.log
	grep -qE 'spi frame end: spi_cs_n reaches [1-9][0-9]* word capture pins' $(SPI_FRAME_END_DIR)/fault/spi_frame_end.log
	grep -qE '^(hold|setup) .* u_core\.u_spi\.u_word_gate\.u_gate/GATE  via ' $(SPI_FRAME_END_DIR)/fault/spi_frame_end.txt
	grep -E '^paths found' $(SPI_FRAME_END_DIR)/fault/spi_frame_end.txt
	@echo "spi-frame-end-fault: the planted clear reached the word gate's enable and was found"
