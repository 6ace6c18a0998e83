# ------------------------------------------------------------------
# shrink_die.tcl : placed database with the die cut to R17's outline
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The 2,966.28 um die of the 55.6% floorplan falls below the window
set side [expr {round(2966.28 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $side $side]
puts "die cut to 2966.28 um"

write_db $::env(BAD_DB)
