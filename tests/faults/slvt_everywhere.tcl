# ============================================================================
# slvt_everywhere.tcl -- deliberate test bug: every logic cell made SLVT
# ============================================================================

set database build/asw/final/asw_final.odb
read_db $database

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "Swapped to SLVT: $swapped"

write_db $database
