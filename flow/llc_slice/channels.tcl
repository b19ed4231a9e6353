# Slice channel rows

# Remove the rows, taps and end caps in the channels between banks. The
# top's units otherwise spill from the spine into the central channels, where
# their wires and the port buses compete for the only vertical tracks below
# M7. The ports then reach the spine on M7 over the banks.
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $box
  }
}

# Find the channels between neighbours in each row of banks
set channels {}
dict for {bottom boxes} $rows {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}

proc inside {box channel} {
  lassign $channel x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

# Remove what stands in them
set removed_rows 0
set removed_cells 0
foreach channel $channels {
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
puts "channels: [llength $channels] channels, $removed_rows rows and $removed_cells taps and end caps removed"
