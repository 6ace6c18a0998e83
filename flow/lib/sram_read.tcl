# ------------------------------------------------------------------
# sram_read.tcl : worst setup slack of each SRAM read path
# ------------------------------------------------------------------

# One line a macro at the slow corner, then the worst of all. A macro
# without a timed read path stops the report, since a missing path
# would read as met.
proc report_sram_read_slack {report_file stage} {
    global sram_master
    set target [open $report_file w]
    set worst  ""
    set worst_line ""
    foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}}]] {
        set pins  [get_pins -quiet "$inst/A_DOUT*"]
        set paths [find_timing_paths -through $pins -path_delay max -scenes slow -group_path_count 1]
        if {[llength $pins] != 64 || [llength $paths] == 0} {
            close $target
            error "sram read slack: no read path timed through $inst"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set line [format "%-6s %-26s slack %7.3f ns  to %s" $stage $inst $slack \
            [get_full_name [get_property $path endpoint]]]
        puts $target $line
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_line $line
        }
    }
    puts $target "worst  $worst_line"
    close $target
    puts "sram read: worst slow setup slack [format %.3f $worst] ns"
}
