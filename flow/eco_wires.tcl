# ============================================================================
# eco_wires.tcl -- wires of named nets copied from another database
# ============================================================================
#
# For the ECO stage's held route (flow/eco_route.tcl): the routed nets'
# wires come back from the scratch session's database. First checked on a
# small routed design of the platform, where ten nets routed in a scratch
# session and copied back decoded to the same opcodes, points and patches.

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
    set last {0 0}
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
          set last [lrange [$decoder getPoint] 0 1]
          dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        } \
        $::odb::dbWireDecoder_POINT_EXT {
          set last [lrange [$decoder getPoint_ext] 0 1]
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
          # The decoder gives a patch's corners by reference, which Tcl
          # cannot take, so they come from the wire's shape at that entry,
          # less the last point
          set box [$source_wire getShape [$decoder getJunctionId]]
          lassign $last x y
          $encoder addRect [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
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
