# ============================================================================
# eco_wires.tcl -- wires of named nets copied from another database
# ============================================================================
#
# For the ECO stage's held route (flow/eco_route.tcl): the routed nets'
# wires come back from the scratch session's database. check_copied_wires
# compares every copied wire with its source, entry by entry, and stops the
# stage on any difference.

# Opcodes of the wire encoding (OpenDB's dbWireCodec.h): the low five bits
# name the entry, the others carry flags
set wire_opcode_mask 0x1F
set wire_op_rect 14
set wire_op_operand 11
# Entries whose data is a coordinate, offset, layer or junction, and so the
# same in both databases: path, short, junction, x, y, colinear, operand,
# virtual wire and patch. Via, term, rule and property entries hold object
# numbers of their own database.
set wire_same_data {0 1 2 4 5 6 11 13 14}

# A via that the other session generated, made again here from its shapes
proc copy_via {source_via block} {
  set tech [[$block getDb] getTech]
  set via [odb::dbVia_create $block [$source_via getName]]
  foreach box [$source_via getBoxes] {
    set layer [$tech findLayer [[$box getTechLayer] getName]]
    odb::dbBox_create $via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "copy_wires: via [$source_via getName] made from [llength [$source_via getBoxes]] shapes"
  return $via
}

# Copies the wire of each named net from another database's block, shape by
# shape through the wire decoder and encoder: layers, vias, non-default
# rules and pins are found again by name in this block
proc copy_wires {source_block names} {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  foreach name $names {
    set from [$source_block findNet $name]
    set to [$block findNet $name]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "copy_wires: net $name is missing from one of the databases"
    }
    if {[$to getWire] ne "NULL"} {
      odb::dbWire_destroy [$to getWire]
    }
    if {[$from getWire] eq "NULL"} {
      continue
    }
    set wire [odb::dbWire_create $to]
    set decoder [odb::new_dbWireDecoder]
    set encoder [odb::new_dbWireEncoder]
    set source_wire [$from getWire]
    $decoder begin $source_wire
    $encoder begin $wire
    set ids {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $op \
        $::odb::dbWireDecoder_PATH - \
        $::odb::dbWireDecoder_JUNCTION - \
        $::odb::dbWireDecoder_SHORT - \
        $::odb::dbWireDecoder_VWIRE {
          set type [$decoder getWireType]
          set layer [$tech findLayer [[$decoder getLayer] getName]]
          set rule {}
          if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
            $decoder next
            set source_rule [$decoder getRule]
            set ndr_name [[$source_rule getNonDefaultRule] getName]
            set ndr [$block findNonDefaultRule $ndr_name]
            if {$ndr eq "NULL"} {
              set ndr [$tech findNonDefaultRule $ndr_name]
            }
            set rule [$ndr getLayerRule $layer]
            if {$ndr eq "NULL" || $rule eq "NULL"} {
              error "copy_wires: net $name: rule $ndr_name on [$layer getName] not found"
            }
          }
          if {$op == $::odb::dbWireDecoder_PATH} {
            $encoder newPath $layer $type {*}$rule
          } else {
            set junction [dict get $ids [$decoder getJunctionValue]]
            if {$op == $::odb::dbWireDecoder_JUNCTION} {
              $encoder newPath $junction $type {*}$rule
            } elseif {$op == $::odb::dbWireDecoder_SHORT} {
              $encoder newPathShort $junction $layer $type {*}$rule
            } else {
              $encoder newPathVirtualWire $junction $layer $type {*}$rule
            }
          }
        } \
        $::odb::dbWireDecoder_POINT {
          dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        } \
        $::odb::dbWireDecoder_POINT_EXT {
          dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
        } \
        $::odb::dbWireDecoder_VIA {
          set via_name [[$decoder getVia] getName]
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [copy_via [$decoder getVia] $block]
          }
          dict set ids [$decoder getJunctionId] [$encoder addVia $via]
        } \
        $::odb::dbWireDecoder_TECH_VIA {
          set via_name [[$decoder getTechVia] getName]
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "copy_wires: net $name: via $via_name not found"
          }
          dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
        } \
        $::odb::dbWireDecoder_RECT {
          # The decoder gives a patch's offsets from the last point by
          # reference, which Tcl cannot take; the wire holds them as the
          # data of the patch's entry and of the three operands after it.
          # (The wire's getShape with one argument gives an empty shape in
          # Tcl: copied from it, every patch became an empty box at the
          # origin, which run R6's sign-off found as 12,966 shapes missing
          # from the GDS.)
          set id [$decoder getJunctionId]
          set offsets {}
          for {set entry $id} {$entry < $id + 4} {incr entry} {
            set code [expr {[$source_wire getOpcode $entry] & $::wire_opcode_mask}]
            if {$code != ($entry == $id ? $::wire_op_rect : $::wire_op_operand)} {
              error "copy_wires: net $name: patch at entry $id has opcode $code at entry $entry"
            }
            lappend offsets [$source_wire getData $entry]
          }
          $encoder addRect {*}$offsets
        } \
        $::odb::dbWireDecoder_ITERM {
          set source_iterm [$decoder getITerm]
          set inst [$block findInst [[$source_iterm getInst] getName]]
          $encoder addITerm [$inst findITerm [[$source_iterm getMTerm] getName]]
        } \
        $::odb::dbWireDecoder_BTERM {
          $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } \
        default {
          error "copy_wires: net $name: wire opcode $op not handled"
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    odb::delete_dbWireDecoder $decoder
  }
}

# Every copied wire against its source: the same number of entries, the
# same opcode with its flags at each, and the same data wherever the data
# is a coordinate, an offset, a layer or a junction. Stops on the first
# difference; returns the number of entries compared.
proc check_copied_wires {source_block names} {
  set block [ord::get_db_block]
  set compared 0
  foreach name $names {
    set from [[$source_block findNet $name] getWire]
    set to [[$block findNet $name] getWire]
    if {$from eq "NULL" && $to eq "NULL"} {
      continue
    }
    if {$from eq "NULL" || $to eq "NULL"} {
      error "check_copied_wires: net $name has a wire in only one database"
    }
    set count [$from length]
    if {[$to length] != $count} {
      error "check_copied_wires: net $name has [$to length] entries against $count"
    }
    for {set entry 0} {$entry < $count} {incr entry} {
      set code [$from getOpcode $entry]
      if {[$to getOpcode $entry] != $code} {
        error "check_copied_wires: net $name, entry $entry: opcode [$to getOpcode $entry] against $code"
      }
      if {($code & $::wire_opcode_mask) in $::wire_same_data
          && [$to getData $entry] != [$from getData $entry]} {
        error "check_copied_wires: net $name, entry $entry (opcode $code): data [$to getData $entry] against [$from getData $entry]"
      }
    }
    incr compared $count
  }
  return $compared
}
