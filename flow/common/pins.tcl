# Pin placement procedures

# Return the bits of a port bus, or the port itself, in index order
proc pins_of_bus {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list $name 0]
    } elseif {[regexp "^[string map {\[ \\\[} $base]\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend bits [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $bits] {lindex $entry 0}]
}

# Spread ports evenly over the tracks of a layer along one die edge,
# between two distances in microns from the west or south end
proc pins_spread {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side in {south north}} {
    set origin [$die xMin]
    set tracks [$grid getGridX]
  } else {
    set origin [$die yMin]
    set tracks [$grid getGridY]
  }
  set low [expr {$origin + round($from * $dbu)}]
  set high [expr {$origin + round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set step [expr {double([llength $usable]) / max([llength $names], 1)}]
  if {$step < 2} {
    error "pins: [llength $names] pins do not fit on $layer between $from and $to um of the $side edge"
  }
  set index 0
  foreach name $names {
    set track [expr {[lindex $usable [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
    switch $side {
      south {set location [list $track [expr {[$die yMin] / double($dbu)}]]}
      north {set location [list $track [expr {[$die yMax] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $track]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Fail if a signal port is left without a place
proc pins_check_all {placed} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports, such as [lrange $missing 0 4]"
  }
}
