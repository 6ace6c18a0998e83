# ------------------------------------------------------------------
# das_chip_common.tcl : clocks, ports and crossings at functional rates
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period 8.5106 [get_ports core_clk]
create_clock -name clk_adc  -period 10.0   [get_ports adc_clk]
create_clock -name clk_spi  -period 40.0   [get_ports spi_sclk]

# Forwarded clocks are defined on the output ports so that the bus and
# gate budgets count from the pins. Each divider is a flop on the
# inverted master, so the port rises after a falling master edge.
create_generated_clock -name clk_out0  -source [get_ports core_clk] -master_clock clk_core -edges {2 4 6} [get_ports out0_clk]
create_generated_clock -name clk_out1  -source [get_ports core_clk] -master_clock clk_core -edges {2 4 6} [get_ports out1_clk]
create_generated_clock -name clk_pulse -source [get_ports adc_clk]  -master_clock clk_adc  -edges {2 4 6} [get_ports pulse_clk]

set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.200 [get_clocks clk_spi]
set_clock_uncertainty -setup 0.511 [get_clocks {clk_out0 clk_out1}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_adc clk_spi clk_out0 clk_out1}]

# The specification's limits do not list clk_pulse yet. It takes 3% of
# its 20 ns period for setup, like every other clock.
set_clock_uncertainty -setup 0.600 [get_clocks clk_pulse]
set_clock_uncertainty -hold  0.050 [get_clocks clk_pulse]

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
# ADC inputs (clk_adc)
# ------------------------------------------------------------------

set adc_inputs [get_ports {adc0_d[*] adc1_d[*]}]
set_input_delay -clock clk_adc -max 4.5 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# ------------------------------------------------------------------
# Output buses (clk_out0, clk_out1)
# ------------------------------------------------------------------

set bus0_outputs [get_ports {out0_d[*] out0_valid}]
set bus1_outputs [get_ports {out1_d[*] out1_valid}]
set_output_delay -clock clk_out0 -max  7.0 $bus0_outputs
set_output_delay -clock clk_out0 -min -1.0 $bus0_outputs
set_output_delay -clock clk_out1 -max  7.0 $bus1_outputs
set_output_delay -clock clk_out1 -min -1.0 $bus1_outputs

# The bus registers load only in the core cycle that follows a rising
# forwarded-clock edge, so each word is launched one core cycle before
# the receiving edge seen by the timer. Setup moves the launch back by
# one core cycle (12.77 ns to the next forwarded edge), and hold goes
# back to the forwarded edge before the launch.
set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to [get_ports {out0_d[*] out0_valid out1_d[*] out1_valid}]
set_multicycle_path -hold  1 -start -from [get_clocks clk_core] -to [get_ports {out0_d[*] out0_valid out1_d[*] out1_valid}]

# ------------------------------------------------------------------
# Pulse gates (clk_pulse)
# ------------------------------------------------------------------

set gate_outputs [get_ports {pulse_gate[*]}]
set_output_delay -clock clk_pulse -max  8.0 $gate_outputs
set_output_delay -clock clk_pulse -min -1.0 $gate_outputs

# The gate registers change only at a pair boundary, the ADC cycle
# after a rising pulse_clk edge, so they have the same two-cycle shape
# in clk_adc cycles as the output buses.
set_multicycle_path -setup 2 -start -from [get_clocks clk_adc] -to $gate_outputs
set_multicycle_path -hold  1 -start -from [get_clocks clk_adc] -to $gate_outputs

# ------------------------------------------------------------------
# SPI (clk_spi, rising edge)
# ------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock clk_spi -max 18.0 $spi_inputs
set_input_delay  -clock clk_spi -min  0.0 $spi_inputs
set_output_delay -clock clk_spi -max 16.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min  0.0 [get_ports spi_miso]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

# rst_n is asynchronous. It reaches the core and ADC domains through
# reset synchronisers, or directly in capture mode, so it is bounded by
# one core period instead of being timed to a clock. The input delay
# only gives the paths a start clock for the bound.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 8.5106 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# The three source clocks are asynchronous. Each crossing is bounded
# by one core period, the shorter period of every pair, so a Gray
# pointer stays Gray at its synchroniser and a FIFO word or holding
# register settles before the toggle or pointer that announces it.
# The forwarded clocks go with clk_core because scan chains may end on
# the bus pins.

# ADC to core: FIFO Gray pointers and words, apply acknowledge toggle
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks {clk_core clk_out0 clk_out1}]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks {clk_core clk_out0 clk_out1}]

# Core to ADC: FIFO read pointers, apply request toggle and shadow
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# SPI to core: write and read toggles, holding registers
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_out0 clk_out1}]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_out0 clk_out1}]

# Core to SPI: read data and acknowledge toggle
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# spi_cs_n to core: the chip-select synchroniser u_core.u_spi.u_sync_cs_n
# is the only core flop that spi_cs_n reaches. Its input delay is given
# against clk_spi, so the bound is that budget plus one core period. The
# arrival only decides the core cycle in which the sample is taken, and a
# frame reads the result from its sixth edge (interface specification,
# section 2.2).
set_max_delay 26.5106 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks {clk_core clk_out0 clk_out1}]
