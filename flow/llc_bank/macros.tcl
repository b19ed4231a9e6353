# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]

# Find the SRAMs by master and name
set data {}
set tags {}
set ranks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {g_pair\W*(\d+)\W.*u_(lo|hi)\W} $name -> pair half]} {
        error "macros: data SRAM $name matches no pair"
      }
      dict set data $half $pair $inst
    }
    fakeram7_64x256 {
      if {![regexp {g_tag\W*(\d+)\W} $name -> index]} {
        error "macros: tag SRAM $name matches no index"
      }
      dict set tags $index $inst
    }
    fakeregfile_64x64 {
      if {![regexp {g_rank\W*(\d+)\W} $name -> index]} {
        error "macros: rank file $name matches no index"
      }
      dict set ranks $index $inst
    }
  }
}
foreach {set_name set_value count} [list lo [dict get $data lo] 8 hi [dict get $data hi] 8 \
                                        tag $tags 3 rank $ranks 2] {
  if {[dict size $set_value] != $count} {
    error "macros: found [dict size $set_value] $set_name SRAMs, expected $count"
  }
}

# Read the macro sizes
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [dict get $data lo 0]] data_width data_height
lassign [macro_size [dict get $tags 0]] tag_width tag_height
lassign [macro_size [dict get $ranks 0]] rank_width rank_height

# Snap heights down to the M4 pin pitch
set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Data SRAMs
# Each half holds two units of two columns whose pin edges face a shared
# channel: a column with its pins east, the channel, then a column with
# its pins west. Low halves of the beats go west, high halves east, and
# pairs 0 to 3 take the outer unit. The north row is flipped upside down,
# so that the address and enable pins of both rows meet along the middle
# of the bank, where the hit decode that drives them stands. A flipped
# SRAM snaps 24 nm lower onto its pin tracks, so the south row is placed
# under the north row as it landed, four M4 pitches lower, because the
# SRAMs' M4 shapes reach their edges and abutting rows break M4 spacing.
set channel 6.5
set row_gap 0.192
set unit [expr {2 * $data_width + $channel}]
set orients {north {R180 MX} south {MY R0}}
set y [expr {$top - $data_height}]
foreach row {north south} {
  foreach half {lo hi} {
    for {set pair [expr {$row eq "north" ? 0 : 1}]} {$pair < 8} {incr pair 2} {
      set outer [expr {$pair < 4 ? 0 : 1}]
      set pins_west [expr {($pair % 4) >= 2}]
      if {$half eq "lo"} {
        set x [expr {$left + $outer * $unit}]
      } else {
        set x [expr {$right - ($outer + 1) * $unit}]
      }
      if {$pins_west} {
        set x [expr {$x + $data_width + $channel}]
      }
      set inst [dict get $data $half $pair]
      place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex [dict get $orients $row] $pins_west]
    }
  }
  set landed [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set y [snap_down [expr {$landed - $data_height - $row_gap}] $pitch]
}
set south $landed

# Tag SRAMs
# The tags stand in one column against the back of the high half, with
# their pins facing west into the lookup channel, apart by the same gap as
# the data rows.
set tag_x [expr {$right - 2 * $unit - $tag_width}]
set lookup_channel [expr {$tag_x - ($left + 2 * $unit)}]
if {$lookup_channel < 6.0} {
  error "macros: lookup channel is [format %.2f $lookup_channel] um wide"
}
for {set index 0} {$index < 3} {incr index} {
  set y [expr {$top - ($index + 1) * $tag_height - $index * $row_gap}]
  place_macro -macro_name [[dict get $tags $index] getName] -location [list $tag_x $y] -orientation R0
}

# Rank files
# Both sit under the tags next to the port strip, pins west, the second
# one far enough from the first to reach its own pins.
set rank_gap 6.0
set rank_y [snap_down [expr {$top - 3 * $tag_height - 2 * $row_gap - $rank_height}] $pitch]
for {set index 0} {$index < 2} {incr index} {
  set x [expr {$tag_x + $index * ($rank_width + $rank_gap)}]
  place_macro -macro_name [[dict get $ranks $index] getName] -location [list $x $rank_y] -orientation R0
}

puts [format "macros: data channels %.2f um, lookup channel %.2f um, port strip %.2f um under the data rows" \
  $channel $lookup_channel [expr {$south - $bottom}]]
