# ============================================================================
# break_scan_chain.tcl -- deliberate test bug: one scan input left open
# ============================================================================

read_db build/asw/place/asw_place.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Disconnected SI of [$inst getName]"
    break
  }
}

write_db build/asw/place/asw_place.odb
