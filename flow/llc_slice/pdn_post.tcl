# Slice supply grid clean-up and check

# Remove the M6 to M7 via arrays that the grid builder splits where an M6
# strap piece ends inside an M7 strap, at the banks' edges. The pieces'
# cuts stand closer than the V6 spacing rule allows, and the router
# reported them (8 markers at u_bank2's north edge). A strap piece left
# with no via feeds nothing and goes too.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set full_width [expr {round(0.544 * $units)}]
set removed_vias 0
set removed_pieces 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set pieces {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[string match via6_7_* [$via getName]] && [$box xMax] - [$box xMin] < $full_width} {
          odb::dbSBox_destroy $box
          incr removed_vias
        } else {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend pieces $box
      }
    }
    foreach piece $pieces {
      set joined 0
      foreach via $vias {
        if {[$via xMax] > [$piece xMin] && [$via xMin] < [$piece xMax]
            && [$via yMax] > [$piece yMin] && [$via yMin] < [$piece yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        odb::dbSBox_destroy $piece
        incr removed_pieces
      }
    }
  }
}
puts "pdn_post: removed $removed_vias split M6 to M7 via arrays and $removed_pieces M6 pieces left without a via"

source [file join [file dirname [info script]] .. common check_grid.tcl]
