set clk_period 50.0

# MODE
# Scan puts the adc_clk and spi_sclk domains on clk through the test clock
# multiplexers; scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

source constraints/pienza_stw_environment.sdc

# PORTS
# Without forwarded clocks every port is timed against clk at a quarter period,
# counted from its edge at the clk pin.
set test_inputs [get_ports {rst_n scan_en scan_in[*] adc_sel adc_head[*] adc_fringe[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk -max [expr {0.25 * $clk_period}] $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set_output_delay -clock clk -max [expr {0.25 * $clk_period}] [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
