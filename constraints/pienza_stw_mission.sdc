set clk_period 8.333

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# ADC RETURN CLOCK
create_clock -name adc_clk -period 16.667 [get_ports adc_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# FORWARDED CLOCKS
create_generated_clock -name head_clk -source [get_ports clk] -divide_by 2 [get_ports head_clk]
create_generated_clock -name adc_enc_clk -source [get_ports clk] -divide_by 2 [get_ports adc_enc_clk]
create_generated_clock -name dac_sclk -source [get_ports clk] -divide_by 4 [get_ports dac_sclk]

source constraints/pienza_stw_environment.sdc

# Port delays count from the clock's edge at the chip's pins, where the board
# sees it, so the clock tree's insertion delay falls inside every budget.

# ADC BUS
set adc_inputs [get_ports {adc_sel adc_head[*] adc_fringe[*]}]
set_input_delay -clock adc_clk -max 7.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# HEAD BUS
set head_outputs [get_ports {head_data[*] head_gate[*] head_phase[*]}]
set_output_delay -clock head_clk -max 8.0 $head_outputs
set_output_delay -clock head_clk -min 0.0 $head_outputs

# The word registers load only at the clk edge at which head_clk rises, so a word
# has two clk cycles to the next head_clk edge; hold stays on the launching edge.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks head_clk]
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks head_clk]

# DAC PORT
set dac_outputs [get_ports {dac_sync_n dac_din}]
set_output_delay -clock dac_sclk -max 15.0 $dac_outputs
set_output_delay -clock dac_sclk -min 0.0 $dac_outputs

# The frame bits change only at the clk edge at which dac_sclk rises, so they have
# four clk cycles to the next dac_sclk edge; hold stays on the launching edge.
set_multicycle_path 4 -setup -start -from [get_clocks clk] -to [get_clocks dac_sclk]
set_multicycle_path 3 -hold -start -from [get_clocks clk] -to [get_clocks dac_sclk]

# SPI PORT
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CONTROL AND TEST PORTS
set clk_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay -clock clk -max [expr {0.25 * $clk_period}] $clk_inputs
set_input_delay -clock clk -min 0.0 $clk_inputs
set_output_delay -clock clk -max [expr {0.25 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# STATUS OUTPUTS
set status_outputs [get_ports {host_irq bist_done bist_fail}]

# host_irq, bist_done and bist_fail are levels that the station controller and the
# tester synchronize, so each gets one clk period to its pin and no hold check.
set_max_delay $clk_period -from [get_clocks clk] -to $status_outputs
set_false_path -hold -to $status_outputs

# CROSSINGS
# The ADC FIFO crosses on Gray pointers and two-flop synchronizers, and the SPI
# request on a toggle handshake, so each crossing is bounded to one clk period
# from edge to edge instead of being timed against an unrelated clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]

# The synchronizers take any phase of an asynchronous edge, so the crossings have
# no hold check.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# The core clock also takes spi_cs_n through a two-flop synchronizer of its own
# to restart the SPI frame counter between frames. The pin is asynchronous to
# clk, so its path to the synchronizer is bounded to one clk period past the
# 20 ns input delay and has no hold check.
set_max_delay [expr {20.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]
