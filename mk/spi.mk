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
