# ------------------------------------------------------------------
# parasitics.tcl : routed parasitics at the sign-off corners
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Extracts the routed wiring into SPEF_BASE.spef (nominal) and reads a
# copy for each analysis corner, SPEF_BASE.CORNER.spef, whose
# capacitance unit is that corner's scale in corner_cap_scale (the
# sign-off run's factors, set in common.tcl). The extraction model is defined
# once a session.
proc read_corner_parasitics {spef_base} {
    global analysis_corners corner_cap_scale platform_dir
    if {![info exists ::parasitics_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::parasitics_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_base.spef
    foreach corner $analysis_corners {
        set copy $spef_base.$corner.spef
        scale_spef_capacitance $spef_base.spef $copy [dict get $corner_cap_scale $corner]
        read_spef -corner $corner $copy
    }
}

# Copies a SPEF file with its capacitance unit set to UNIT pF. The
# header must hold exactly one C_UNIT line of 1 PF, as OpenROAD writes
# it, or the copy is refused.
proc scale_spef_capacitance {source_file target_file unit} {
    set source [open $source_file]
    set target [open $target_file w]
    set replaced 0
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                close $source
                close $target
                error "parasitics: unexpected capacitance unit '$line' in $source_file"
            }
            puts $target "*C_UNIT $unit PF"
            set replaced 1
            break
        }
        puts $target $line
        if {[string match {\*D_NET *} $line]} {
            break
        }
    }
    if {!$replaced} {
        close $source
        close $target
        error "parasitics: no capacitance unit in the header of $source_file"
    }
    fcopy $source $target
    close $source
    close $target
}
