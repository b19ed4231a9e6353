# Slice bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]

# Find the banks by master and name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_bank"} {
    continue
  }
  if {![regexp {u_bank(\d+)$} [$inst getName] -> index]} {
    error "macros: bank [$inst getName] has no number"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} {
  error "macros: found [dict size $banks] banks, expected 8"
}
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Rows of banks
# Banks 0 to 3 form the north row, R0 with their port edge facing south,
# and banks 4 to 7 the south row, mirrored so that theirs faces north.
# Both rows start at the same west margin, 10 um apart on the M5 pitch,
# and leave thin strips at the north and south edges for the port
# registers. The spine between the rows takes the rest of the height.
set margin 10.08
set channel 10.032
set strip 4.32
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$left + $margin + $column * ($width + $channel)}]
  if {$index < 4} {
    set y [expr {$top - $strip - $height}]
    set orient R0
  } else {
    set y [expr {$bottom + $strip}]
    set orient MX
  }
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient
}

set east [expr {$left + $margin + 4 * $width + 3 * $channel}]
if {$east > [$die xMax] / double($dbu)} {
  error [format "macros: the banks reach %.3f um, past the die" $east]
}
set spine [expr {$top - $bottom - 2 * ($strip + $height)}]
puts [format "macros: banks %.3f x %.3f um, channels %.3f um, spine %.2f um" $width $height $channel $spine]
