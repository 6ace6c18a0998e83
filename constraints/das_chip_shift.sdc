# ------------------------------------------------------------------
# das_chip_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift: every flop takes its scan input, rst_n bypasses the
# reset synchronisers, and the clock gates are forced open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester drives each clock pin at 25 MHz. The dividers behind
# out0_clk, out1_clk and pulse_clk are shifted like any other flop,
# so no forwarded clock is defined.
create_clock -name clk_core -period 40.0 [get_ports core_clk]
create_clock -name clk_adc  -period 40.0 [get_ports adc_clk]
create_clock -name clk_spi  -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Drivers and board loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Board load in pF, the Liberty capacitance unit
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# Tester timing
# ------------------------------------------------------------------

# Inputs are driven 5 to 10 ns after the rising clock edge and outputs
# are strobed 5 ns before the next one.
set core_outputs [get_ports {out0_d[*] out0_valid out0_clk out1_d[*] out1_valid out1_clk}]
set adc_inputs   [get_ports {adc0_d[*] adc1_d[*]}]
set adc_outputs  [get_ports {pulse_gate[*] pulse_clk}]
set spi_inputs   [get_ports {spi_mosi spi_cs_n}]

set_input_delay  -clock clk_adc  -max 10.0 $adc_inputs
set_input_delay  -clock clk_adc  -min  5.0 $adc_inputs

# The ADC data pins are also the scan inputs, and a chain may begin on a
# clk_core flop. The tester drives every clock pin in phase, so the pins
# are given the same timing against clk_core as well: a chain head on
# clk_core is then timed for setup and hold from its pin, a check that
# the ADC to core crossing exceptions below would otherwise remove.
# Heads on clk_spi are timed from the clk_adc reference, since no
# exception lies between those two clocks.
set_input_delay  -clock clk_core -max 10.0 -add_delay $adc_inputs
set_input_delay  -clock clk_core -min  5.0 -add_delay $adc_inputs
set_input_delay  -clock clk_spi  -max 10.0 $spi_inputs
set_input_delay  -clock clk_spi  -min  5.0 $spi_inputs
set_output_delay -clock clk_core -max  5.0 $core_outputs
set_output_delay -clock clk_core -min  0.0 $core_outputs
set_output_delay -clock clk_adc  -max  5.0 $adc_outputs
set_output_delay -clock clk_adc  -min  0.0 $adc_outputs
set_output_delay -clock clk_spi  -max  5.0 [get_ports spi_miso]
set_output_delay -clock clk_spi  -min  0.0 [get_ports spi_miso]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

# rst_n is asynchronous and held high while shifting. It is bounded
# by one shift period instead of being timed to a clock. The input
# delay only gives the paths a start clock for the bound.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# Functional paths between domains are not captured while scan_en is
# high, and chains cross domains only through lockup latches, which
# hold the data for half a shift cycle. Paths between the clocks are
# therefore bounded by one shift period, without a hold check.

# ADC to core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

# Core to ADC
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# SPI to core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Core to SPI
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
