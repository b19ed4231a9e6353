# Bank pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort the ports into groups along the port edge
set test_ports {clk rst_n scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set data_buses {wd_data fill_data rsp_data wb_data}
set center_order {
  rsp_valid rsp_id rsp_last rsp_error rsp_credit wd_valid wd_credit
  req_valid req_data req_credit fac_valid fac_class fac_value fac_commit
  inj_arm inj_done busy swept evt_fill_valid evt_fill_class evt_evict_valid
  evt_evict_class evt_parity miss_valid miss_data miss_grant
  fill_valid fill_entry fill_credit wb_valid wb_addr wb_last wb_grant
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  if {$bit eq ""} {
    set bit 0
  }
  dict set ports $name [list $base $bit]
}

proc ports_of {ports base} {
  set names {}
  dict for {name field} $ports {
    if {[lindex $field 0] eq $base} {
      lappend names [list $name [lindex $field 1]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}

# Interleave the four beat buses bit by bit, low halves under the west
# data columns and high halves under the east ones
set lo_group {}
set hi_group {}
for {set bit 0} {$bit < 256} {incr bit} {
  foreach bus $data_buses {
    if {$bit < 128} {
      lappend lo_group "$bus\[$bit\]"
    } else {
      lappend hi_group "$bus\[$bit\]"
    }
  }
}
set center_group {}
foreach base $center_order {
  lappend center_group {*}[ports_of $ports $base]
}

# Check that every port has a place
set placed [concat $test_ports $lo_group $center_group $hi_group]
set missing {}
foreach name [dict keys $ports] {
  if {$name ni $placed} {
    lappend missing $name
  }
}
set unknown {}
foreach name $placed {
  if {![dict exists $ports $name]} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown]} {
  error "pins: ports without a place: $missing; places without a port: $unknown"
}

# Spread each group evenly over its stretch of M5 tracks
# The test group takes the west end at four tracks a pin. The others
# share the rest of the edge in proportion to their pin counts.
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set tracks {}
foreach x [$grid getGridX] {
  if {$x > [$die xMin] + $dbu && $x < [$die xMax] - $dbu} {
    lappend tracks $x
  }
}
set first 0
foreach name $test_ports {
  place_pin -pin_name $name -layer M5 -location [list [expr {[lindex $tracks $first] / double($dbu)}] 0] -force_to_die_boundary
  incr first 4
}
incr first 8
set free [expr {[llength $tracks] - $first}]
set total [expr {[llength $lo_group] + [llength $center_group] + [llength $hi_group]}]
foreach group [list $lo_group $center_group $hi_group] {
  set span [expr {$free * [llength $group] / $total}]
  set step [expr {double($span) / [llength $group]}]
  set index 0
  foreach name $group {
    set track [lindex $tracks [expr {$first + int($index * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list [expr {$track / double($dbu)}] 0] -force_to_die_boundary
    incr index
  }
  incr first $span
}
puts "pins: [llength $placed] pins on the port edge"
