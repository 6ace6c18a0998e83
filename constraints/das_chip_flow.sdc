# ------------------------------------------------------------------
# das_chip_flow.sdc : place and route constraints, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The flow optimises the functional and scan capture modes together.
# test_mode is left free, so that both sides of the reset bypass are
# timed: capture mode sends rst_n straight through the reset network
# into the soft-reset and shadow-register logic, under the one-period
# bound of the reset input, and those paths missed by 1.2 ns at
# sign-off while the flow held test_mode at 0. scan_en stays at 0,
# since shift runs at 40 ns, and the shift paths' hold is a post-tree
# task against the shift-mode constraints.
set_case_analysis 0 [get_ports scan_en]

source constraints/das_chip_common.tcl

# ------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------

# The scan flops carry an unconditioned setup and hold check on SCD
# beside the one that holds only while SCE is high, so case analysis
# alone leaves the scan inputs timed at functional rates, and sign-off
# reads both checks in every mode. A chain that starts on a falling-edge
# flop gets half an ADC cycle from its scan-in pad. Both checks stay in
# the flow: with the setup check cut, hold repair put a 0.8 ns delay cell
# on a scan-in pad net ahead of both its loads, and the chain's first
# flop missed setup by 0.40 ns at sign-off.

# ------------------------------------------------------------------
# Forwarded clocks before the tree
# ------------------------------------------------------------------

# Ideal clocks give clk_out0, clk_out1 and clk_pulse no latency, while
# their data paths carry the output pad, so bus and gate paths would
# read about 5 ns worse than they are. Until the tree is built, each
# gets its own path to the pin as source latency, taken from the slow
# Liberty: clock to Q of sg13g2_sdfrbpq_1 into 65 fF (0.57 ns) and
# sg13g2_IOPadOut16mA rising into the 10 pF board load at 0.33 ns
# input slew (4.37 ns). Stages after the tree set clock_tree_built and
# time these clocks through their propagated paths, as sign-off does.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.94 [get_clocks {clk_out0 clk_out1 clk_pulse}]
}
