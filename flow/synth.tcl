# ------------------------------------------------------------------
# synth.tcl : Yosys synthesis of das_chip to IHP SG13G2 cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
yosys -import

file mkdir $build_dir $reports_dir
set slow_libs [dict get $corner_libs slow]
set stdcell_lib [lindex $slow_libs 0]

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Kit cells, pads and SRAM stay black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

if {[llength $rtl_files] == 0} {
    error "no RTL files given (RTL_FILES)"
}
foreach file $rtl_files {
    read_verilog -defer -sv $file
}

hierarchy -check -top $design_name

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

foreach module $synth_kept_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

synth -top $design_name -flatten -run :fine

# Immediate assertions of the RTL carry no logic
chformal -remove
delete t:\$print

# Fine step of the synth script with the prefix adder map added. The
# generic ABC pass of the stock script is left out: its area rewriting
# folded the prefix adders back into ripple chains (the 32-bit NCO
# accumulator came out 37 gates deep, 4.65 ns at slow, and failed setup
# after routing). Mapping alone keeps the prefix tree (17 gates deep,
# 2.43 ns) at 3,300 more cells and 1% more cell area.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $adder_map
opt -fast

renames -wire
opt -purge

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}

techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

setundef -zero

set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint

abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf {*}$buffer_cell

check -assert -mapped

# ------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------

foreach module $synth_kept_modules {
    setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge

tee -o $reports_dir/synth_check.txt check -assert
tee -o $reports_dir/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

proc count_cells {args} {
    regexp {(\d+)} [tee -q -s result.string select -count {*}$args] match count
    return $count
}

# Standard cells with flops and clock gates, without pads, SRAMs,
# buffers and ties
set ties    [count_cells t:[lindex $tie_hi_cell 0] t:[lindex $tie_lo_cell 0]]
set buffers [count_cells t:sg13g2_buf_*]
set count   [count_cells t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d \
    t:[lindex $tie_hi_cell 0] %d t:[lindex $tie_lo_cell 0] %d]

set report [open $reports_dir/synth_cells.txt w]
puts $report "standard_cells  $count"
puts $report "flops           [count_cells t:sg13g2_dfrbp* t:sg13g2_sdf*]"
puts $report "clock_gates     [count_cells t:sg13g2_slgcp_1 t:sg13g2_lgcp_1]"
puts $report "buffers         $buffers"
puts $report "tie_cells       $ties"
puts $report "srams           [count_cells t:$sram_master]"
set stat_text [tee -q -s result.string stat {*}$lib_args t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d]
if {![regexp {Chip area for [^:]*: *([0-9.]+)} $stat_text match area]} {
    error "no cell area in the statistics"
}
puts $report "cell_area_um2   [format %.0f $area]"
close $report
puts "standard cells: $count"
