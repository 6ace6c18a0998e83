# ------------------------------------------------------------------
# handoff_timing.tcl : mode constraints and corner timing models
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow config.tcl]
source $flow_dir/lib/common.tcl

if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir [file normalize $::env(HANDOFF_DIR)]
} else {
    set handoff_dir $build_dir/handoff
}
file mkdir $handoff_dir

# A session writes the constraints of one mode (HANDOFF_MODE) or the
# functional timing model of one corner (HANDOFF_CORNER), never both
if {[info exists ::env(HANDOFF_MODE)] == [info exists ::env(HANDOFF_CORNER)]} {
    error "handoff timing: set exactly one of HANDOFF_MODE and HANDOFF_CORNER"
}

# The mode constraints source the common clocks by a project path
cd $project_dir

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# The constraints are read as the final stage reads them, with the
# clock tree built and every clock propagated, at the typical corner
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode     $::env(HANDOFF_MODE)
    set flow_sdc $project_dir/constraints/das_chip_$mode.sdc
    set view     $handoff_dir/das_chip_$mode.sdc

    set analysis_corners {typ}
    set ::clock_tree_built 1
    set_thread_count $num_threads
    load_libraries
    read_db $build_dir/6_final.odb
    read_constraints
    set_propagated_clock [all_clocks]

    write_sdc -no_timestamp -digits 4 $view.part
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# One corner a session, with only its own libraries and parasitics. A
# session with several corners gives the fast model the slow corner's
# clock to output.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner   $::env(HANDOFF_CORNER)
    set view     $handoff_dir/das_chip_$corner.lib

    set analysis_corners [list $corner]
    set_thread_count $num_threads
    load_libraries
    read_db $build_dir/6_final.odb

    # The model is made under the hand-off func constraints without their
    # driving cells, so its inputs switch ideally. OpenSTA keeps a
    # driving cell while it models, and the one on each clock port would
    # add its delay to every arc.
    set source [open $handoff_dir/das_chip_func.sdc]
    set constraints [read $source]
    close $source
    set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
    if {$dropped == 0} {
        error "handoff timing: no set_driving_cell in $handoff_dir/das_chip_func.sdc"
    }
    set target [file tempfile flow_sdc das_chip_func_model.sdc]
    puts -nonewline $target $constraints
    close $target
    read_constraints
    file delete $flow_sdc
    puts "handoff timing: $dropped driving cells left out of the model"

    # The forwarded clocks are deleted too, which drops the output delays
    # and exception ends that refer to them. OpenSTA times an output port
    # that is the source of a generated clock against itself, so out0_clk
    # would get arcs related to out0_clk instead of core_clk.
    delete_generated_clock [get_clocks {clk_out0 clk_out1 clk_pulse}]

    # The hand-off parasitics of the corner, read as strictly as the
    # constraints, so that a file of another layout stops the session
    tee -variable spef_log [list read_spef $handoff_dir/das_chip.$corner.spef]
    if {[regexp -line {^.*(WARNING|ERROR) [A-Z]+-[0-9]+.*$} $spef_log line]} {
        error "handoff timing: $line"
    }
    report_parasitic_annotation

    write_timing_model -scene $corner -library_name das_chip_$corner -cell_name das_chip $view.part
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if {![file exists $view.part] || [file size $view.part] == 0} {
    error "handoff timing: [file tail $view] is missing or empty"
}
file rename -force $view.part $view
puts "handoff timing: [file tail $view] [file size $view] bytes"
