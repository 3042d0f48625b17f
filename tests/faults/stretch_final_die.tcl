# ============================================================================
# stretch_final_die.tcl -- deliberate test bug: final die not 3:2
# ============================================================================

# The die returns to 195.48 x 131.76 um, its height before the margins were
# trimmed; the cells stay where they are
set database build/asw/final/asw_final.odb
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(195.48 * $dbu)}] [expr {round(131.76 * $dbu)}]]
puts "Die of $database set to 195.48 x 131.76 um"
write_db $database
