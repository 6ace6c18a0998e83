# ------------------------------------------------------------------
# config.tcl : implementation settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set design_name   das_chip
set flow_dir      [file normalize [file dirname [info script]]]
set project_dir   [file dirname $flow_dir]
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $project_dir/build/$design_name
}
set reports_dir   $build_dir/reports

# The make file takes the source and constraint lists from design.json
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
} else {
    set rtl_files {}
}
if {[info exists ::env(FLOW_SDC)]} {
    set flow_sdc $::env(FLOW_SDC)
} else {
    set flow_sdc $project_dir/constraints/das_chip_flow.sdc
}

if {[info exists ::env(NUM_THREADS)]} {
    set num_threads $::env(NUM_THREADS)
} else {
    set num_threads 8
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set sram_master   RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/$sram_master.lef]

# Standard cells, pads and SRAM at each corner
set corner_libs [dict create \
    slow [list \
        $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib] \
    typ [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]]

# Placement and repair see both ends of the corner range
set analysis_corners {slow fast}

# Cells never chosen by mapping or repair. Pads would otherwise serve
# as buffers, and the clock gates and lockup latch are placed only on
# purpose.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dllrq_1
    sg13g2_antennanp
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Mapping at the slow corner with the flow scripts' area script, which
# in spite of its name maps for delay and gives the faster logic. Its
# buffering and sizing steps are left out, because they string buf_1
# chains along high-fanout nets, and placement repair builds proper
# trees with the wires known.
set abc_script    "+strash;dch;map,-B,0.9;topo;stime,-c"
set abc_driver    sg13g2_buf_4
set abc_load_ff   6.0

set tie_hi_cell   {sg13g2_tiehi L_HI}
set tie_lo_cell   {sg13g2_tielo L_LO}
set buffer_cell   {sg13g2_buf_1 A X}

# Carry chains as parallel-prefix trees. Han-Carlson keeps the depth of
# Kogge-Stone within one level at half its cells and, unlike Sklansky,
# no node drives more than two, which suits the fanout limit of 8.
set adder_map     +/choices/han-carlson.v

# das_core keeps its boundary through mapping, so that its constant scan
# outputs survive as tie inputs of the scan-out multiplexers
set synth_kept_modules {das_core}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# Core of 4,814 sites by 611 rows (2,310.72 x 2,309.58 um), sized for
# the routed cells and SRAMs to fill 53% of it. The margin of 355 um a
# side holds the seal-ring offset (70), the bond pad (70), the pad cell
# (180) and the core ring (35). The core origin lies on the 0.48 x
# 0.42 um track grid.
set core_sites    4814
set core_rows     611
set core_origin   {355.20 355.32}
set die_size      3021.12

# Pad ring
set io_sealring      70.0
set io_bondpad       70.0
set io_length        180.0
set io_width         80.0
set io_bond_master   bondpad_70x70
set io_corner_master sg13g2_Corner
set io_filler_masters {
    sg13g2_Filler10000
    sg13g2_Filler4000
    sg13g2_Filler2000
    sg13g2_Filler1000
    sg13g2_Filler400
    sg13g2_Filler200
}

# Pads by side, west and east listed south to north, north and south
# listed west to east. The ADC bus runs up the west side with adc_clk
# at its middle and turns the north-west corner with adc1_d[11:8].
set pad_sides [dict create \
    west {
        adc0_d_0 adc0_d_1 adc0_d_2 adc0_d_3 adc0_d_4 adc0_d_5 vdd_w0
        adc0_d_6 adc0_d_7 adc0_d_8 adc0_d_9 adc0_d_10 adc0_d_11
        adc_clk
        adc1_d_0 adc1_d_1 adc1_d_2 adc1_d_3 vss_w0
        adc1_d_4 adc1_d_5 adc1_d_6 adc1_d_7
    } \
    north {
        adc1_d_8 adc1_d_9 adc1_d_10 adc1_d_11
        pulse_clk pulse_gate_0 pulse_gate_1
        vdd_n0 iovdd_n0 vss_n0
        spi_sclk spi_cs_n spi_mosi spi_miso
        rst_n test_mode scan_en
    } \
    east {
        out0_d_0 out0_d_1 out0_d_2 out0_d_3 vdd_e0 vss_e0
        out0_d_4 out0_d_5 out0_d_6 out0_d_7 iovss_e0
        out0_clk out0_valid iovdd_e0
        out0_d_8 out0_d_9 out0_d_10 out0_d_11 vdd_e1 vss_e1
        out0_d_12 out0_d_13 out0_d_14 out0_d_15
    } \
    south {
        core_clk vss_s0 vdd_s0
        out1_d_0 out1_d_1 out1_d_2 out1_d_3 iovss_s0
        out1_d_4 out1_d_5 out1_d_6 out1_d_7
        out1_clk out1_valid iovdd_s0
        out1_d_8 out1_d_9 out1_d_10 out1_d_11 iovss_s1
        out1_d_12 out1_d_13 out1_d_14 out1_d_15 vdd_s1 vss_s1
    }]

# SRAM field in core coordinates. State banks stand in the left column
# and accumulator banks in the right, with a 140 um gap between them for
# the clock spine and the far-bank buses. R0 faces the pins south and
# MX north, so each pin row faces a channel or the engine band. Rows
# and columns lie on the row and site grid.
set macro_columns {
    s    412.80
    a   1337.28
}
#     channel  bank   y (um)   orient
set macro_rows {
    {1        2       136.08   MX}
    {1        1       400.68   R0}
    {1        0       604.80   MX}
    {0        0      1512.00   R0}
    {0        1      1716.12   MX}
    {0        2      1980.72   R0}
}
set macro_halo         5.0
set manufacturing_grid 0.005

# ------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own pin grid
set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     {Metal2 Metal5}
set clock_layers      {Metal2 TopMetal1}
set grt_adjustment    0.3

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Straps are sized for drop, since electromigration is far from binding.
# At 1.25 times a 100 mW peak and 1.08 V the core draws 116 mA, or
# J = 2.4e-5 mA/um2. A strap fed at both ends carries J x pitch x L / 2
# = 2.0 mA at a 75.6 um pitch, which needs 0.3 um against 0.42 x
# DCCURRENTDENSITY (6.3 mA/um on TopMetal1, 6.72 on TopMetal2). The
# mesh drop is J x pitch x L^2 / 8 / (w1/Rs1 + w2/Rs2): at the
# workload's 93 mA it is 3.4 mV for 2.2 um straps on both layers
# (0.021 and 0.0145 ohm/sq) and 1.7 mV with TopMetal2 at 6 um, against
# 17 mV (1.6%). TopMetal2 carries no signal, so it is widened freely.
# It stands at 16 um for the Metal1 rails: the sign-off solver joins
# each cell's supply pin to every rail node under it, so a rail takes a
# share of the mesh's east-west current set by the mesh's gradient, and
# TopMetal2 carries most of that current. On run R30's layout, 16 um
# straps took the worst VSS rail piece from 0.424 to 0.369 mA/um
# (limit 0.42) and the VDD drop from 0.74% to 0.61% (run R33).
# TopMetal1 stays at its narrow width because each of its via stacks to
# the Metal1 rails blocks Metal2 to Metal5. The rails (0.44 um, 0.42
# mA/um) carry 7 uA between straps. A VDD pad feeds at most 19 mA into
# a ring that holds 63 mA at 10 um.
set ring_width        10.0
set ring_spacing      2.0
set ring_core_offset  4.5
set rail_width        0.44
set tm1_width         2.2
set tm1_pitch         75.6
set tm1_offset        13.6
set tm1_edge_offset   4.0
set tm2_width         16.0
set tm2_pitch         75.6
set tm2_offset        13.6

# Macro grid. Metal5 stripes cross the SRAM's Metal4 VDD!, VDDARRAY!
# and VSS! pins. One VDD stripe falls in the periphery band (VDD!,
# 0 to 38.8 um) and the others over the array. Each macro draws about
# 3 mA at 1.25 times peak, 0.2 mA a stripe against 1.7 mA at 2 um.
set macro_m5_width    2.0
set macro_m5_spacing  8.0
set macro_m5_pitch    40.0
set macro_m5_offset   10.0

# Clock lanes kept free of TopMetal1 straps, in core coordinates: the
# south-strip trunk from the core_clk pad east to the gap, and the spine
# north up the gap to the north strip. The spine runs midway between
# two straps, since a strap that meets the lane is moved off its pitch
# and loses its vias to TopMetal2.
set clock_lane_width  16.0
set south_trunk_y     68.0
set spine_top_y       2240.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.60
set place_pad_sites     1

# Formatter seed blocks, in um from the core's lower-left corner. All
# of formatter 0's registers go in the east strip over the y span given,
# beside the middle of the out0 pads. Formatter 1 seeds only its output
# and forwarded-clock registers, in the south strip over the x span
# given, below the middle of the out1 pads and west of the gap. A block
# of all its registers there once overflowed global routing in the gap,
# since the FIFO's inputs come from the engine band. Each block stands
# clear of the macro halo by the gap.
set formatter_strip_gap     5.0

# SRAM read capture registers stand at their pins' x, far-bank ones in
# the channel's middle rows. A near-bank register keeps one row free
# beyond the halo for the hold cells of the write data. The floorplan
# check holds every capture register within the distance of
# specification section 10.2 of each pin it captures from.
set capture_near_rows       1
set capture_distance_limit  50.0
set formatter_east_span     {330.0 700.0}
set formatter_east_members  {*}
set formatter_south_span    {1030.0 1190.0}
set formatter_south_members {out_d* out_valid* out_clk*}

# Setup repair aims a little past zero, so that legalisation and the
# wires of global routing find some slack left
set place_setup_margin  0.05
set place_repair_tns    100

# Tie cells drive at most the Liberty fanout limit, over a short span
set tie_max_fanout      8
set tie_max_span        60.0
set tie_band_height     20.0

# Scan: 16 chains, scan-in on the ADC data pads, scan-out through the
# multiplexers ahead of out0_d[7:0] and out1_d[7:0]
set scan_chains       16
set scan_in_pads      {adc0_d_0 adc0_d_1 adc0_d_2 adc0_d_3 adc0_d_4 adc0_d_5 adc0_d_6 adc0_d_7
                       adc1_d_0 adc1_d_1 adc1_d_2 adc1_d_3 adc1_d_4 adc1_d_5 adc1_d_6 adc1_d_7}
set scan_out_pads     {out0_d_0 out0_d_1 out0_d_2 out0_d_3 out0_d_4 out0_d_5 out0_d_6 out0_d_7
                       out1_d_0 out1_d_1 out1_d_2 out1_d_3 out1_d_4 out1_d_5 out1_d_6 out1_d_7}
set scan_enable_pad   scan_en
set lockup_master     sg13g2_dllrq_1
set scan_band_height  40.0

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Free bands of the floorplan from south to north, between and beside
# the SRAM rows. A space between two rows too low for a cell row beside
# both halos belongs to the rows.
set floorplan_bands      {south_strip south_channel engine_band north_channel north_strip}

# Every register has a spare group within spare_reach. Groups are
# chosen from candidate sites on a grid of spare_site_pitch with the
# shorter spare_cover radius, which leaves room for the group's own
# extent and for legalisation.
set spare_reach          150.0
set spare_cover          140.0
set spare_site_pitch     15.0
set spare_group_width    30.0

# Sites stand this far clear of every blockage. Legalisation still
# pushed one spare of the test placement into a soft blockage of the
# gap, against two with no margin.
set spare_keepout_margin 5.0

# One set per group, and one more for each spare_set_registers
# registers that the group serves, up to spare_max_sets. Each group
# also gets one flop per clock domain with registers in reach.
set spare_set {
    sg13g2_inv_1     1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
    sg13g2_buf_2     1
}
set spare_flop           sg13g2_sdfrbpq_1
set spare_set_registers  300
set spare_max_sets       2

# The gap between the SRAM columns is soft-blocked beside the rows and
# takes no group. The check reports the cells that legalisation puts
# there and does not fail them, since some lie beyond spare_reach of
# every free site.
set spare_blocked_bands  {gap}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Utilisation of cells and macros, filler left out. After placement the
# SRAMs alone fill 34% of the core, so less than 40% means logic is
# missing, and more than 70% leaves the engine band too little room to
# route. The routed design must hold the target within one point.
set util_target           53.0
set util_band             {40.0 70.0}
set util_routed_tolerance 1.0

# Chains within 10% of an equal share of the scan flops
set scan_length_margin  0.10
