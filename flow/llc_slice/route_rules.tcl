# Slice routing rules across the bank rows
#
# The port registers stand in the strips at the north and south edges, so
# their nets cross a bank row, about 195 um, with no room for a repeater.
# Extracted as sign-off does, with a straight wire's coupling lumped at its
# far end, such a net on minimum M7 read up to 287 ps of slew against
# 120 ps. These nets keep five times the M7 spacing, and the rows' M3 and
# M5 are closed to them, where they had taken the central channel at
# minimum spacing. Most of such a wire's capacitance couples to its two
# neighbours. A width of 0.16 um, from the layer's width table, left 1,607
# rect-only markers at the tapers near pins. Five times the spacing
# overflowed while the ports took the middle third of their edges, and fits
# over the middle 60%. Sourced again by the routed repair, the rules reach
# the nets that repair has made since, and their wires are taken off.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set cross_span [expr {150 * $units}]
set edge_inset [expr {3 * $units}]

# Close M3 and M5 over each row of banks, short of the pin edges
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $box
  }
}
set closed 0
dict for {bottom boxes} $rows {
  set west [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set east [lindex [lsort -integer -decreasing [lmap box $boxes {$box xMax}]] 0]
  set top [[lindex $boxes 0] yMax]
  foreach layer {M3 M5} {
    set box [list $west [expr {$bottom + $edge_inset}] $east [expr {$top - $edge_inset}]]
    set present 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer
          && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
      incr closed
    }
  }
}
puts "route_rules: $closed obstructions on M3 and M5 over [dict size $rows] rows of banks"

# Wide M7 spacing
if {[$block findNonDefaultRule cross_bank] eq "NULL"} {
  create_ndr -name cross_bank -spacing {M7 0.16}
}
set rule [$block findNonDefaultRule cross_bank]

# Give the rule to every signal net whose pins span a bank row
set assigned 0
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set y [[$iterm getBBox] yCenter]
    }
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  foreach bterm [$net getBTerms] {
    set y [[$bterm getBBox] yCenter]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  if {$low eq "" || $high - $low <= $cross_span} {
    continue
  }
  $net setNonDefaultRule $rule
  incr assigned
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "route_rules: $assigned nets across a bank row take the wide M7 spacing, $rewired of them lose their wires"
