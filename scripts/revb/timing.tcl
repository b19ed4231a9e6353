# Revision B timing of a routed level

source [file join [file dirname [info script]] load.tcl]
if {[llength $corners] != 1} {
  error "revb: timing takes one corner a session, not $corners"
}

# Classify a pin by what it sits on
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return block
  }
  return register
}

proc pin_master {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc pin_xy {pin} {
  lassign [sta::pin_location $pin] x y
  if {$x eq ""} {
    return {- -}
  }
  return [list [format %.3f [expr {$x * 1e6}]] [format %.3f [expr {$y * 1e6}]]]
}

# Write every hold endpoint that misses or comes near, with its worst path's start
set hold_near [revb_env REVB_HOLD_NEAR_PS 10]
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $hold_near]
set file [open $output/hold_endpoints.tsv w]
puts $file "endpoint\tend_kind\tend_master\tstartpoint\tstart_kind\tslack_ps\tx_um\ty_um"
set seen [dict create]
set missing 0
foreach end $ends {
  set endpoint [get_property $end endpoint]
  set name [get_full_name $endpoint]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set startpoint [get_property $end startpoint]
  if {[get_property $end slack] < 0} {
    incr missing
  }
  puts $file [join [list $name [pin_kind $endpoint] [pin_master $endpoint] [get_full_name $startpoint] \
    [pin_kind $startpoint] [format %.3f [get_property $end slack]] {*}[pin_xy $endpoint]] \t]
}
close $file
puts $summary "hold_near_ps $hold_near"
puts $summary "hold_endpoints_listed [dict size $seen]"
puts $summary "hold_endpoints_missing $missing"
puts "revb: $missing hold endpoints miss, [dict size $seen] are within $hold_near ps"

# Write every pin over its transition limit, with its net and driver
set violators $output/slew_violators.rpt
report_check_types -max_slew -violators -digits 2 > $violators
set file [open $violators]
set out [open $output/slew_pins.tsv w]
puts $out "pin\tdirection\tlimit_ps\tslew_ps\tnet\tclock_net\tdriver\tdriver_master\tfanout\tx_um\ty_um\tdriver_x_um\tdriver_y_um"
set count 0
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
    if {[string match "*VIOLATED*" $line]} {
      error "revb: unread line in $violators: $line"
    }
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
  set clock_net 0
  set driver_name -
  set driver_master -
  set fanout 0
  set driver_xy {- -}
  if {$net ne ""} {
    set db_net [$block findNet $net_name]
    set clock_net [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {[llength $drivers]} {
      set driver [lindex $drivers 0]
      set driver_name [get_full_name $driver]
      set driver_master [pin_master $driver]
      set driver_xy [pin_xy $driver]
    }
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  }
  puts $out [join [list $pin_name [get_property $pin direction] $limit $slew $net_name $clock_net \
    $driver_name $driver_master $fanout {*}[pin_xy $pin] {*}$driver_xy] \t]
  incr count
}
close $file
close $out
puts $summary "slew_pins_over $count"
puts "revb: $count pins over their transition limit"

# Count the data pins that a 10% higher extraction would put over the limit
# Sign-off's extraction read slew 8 to 10% higher than the flow's on the slice.
set margin_limit [expr {$data_slew / 1.10}]
set_max_transition $margin_limit [current_design]
report_check_types -max_slew -violators -digits 2 > $output/slew_margin.rpt
set_max_transition $data_slew [current_design]
puts $summary [format "slew_margin_limit_ps %.2f" $margin_limit]
close $summary
puts "revb: wrote $output"
