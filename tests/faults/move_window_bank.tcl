# ============================================================================
# move_window_bank.tcl -- deliberate test bug: window bank off the south edge
# ============================================================================

read_db build/asw/place/asw_place.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    puts "Moved [$inst getName] 20 um north"
    break
  }
}

write_db build/asw/place/asw_place.odb
