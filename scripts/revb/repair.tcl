# Revision B repair trial on a routed level
#
# The repair runs in this session alone and nothing is written back, so the
# counts are those of the router's own choices on the routed database. The
# new and resized cells are legalized, but no net is routed again.

source [file join [file dirname [info script]] load.tcl]

# Use the flow's wire values and cells
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep the masters and places to find what the repair changes
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

proc repair_changes {} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      incr added
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized]
}

proc repair_summary {label} {
  lassign [repair_changes] added resized
  set line [format "repair: %-15s slew %5d  capacitance %4d  hold %8s ps  setup %8s ps  added %5d  resized %5d" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [revb_ps [sta::worst_slack_cmd min]] [revb_ps [sta::worst_slack_cmd max]] $added $resized]
  puts $line
  puts $::summary $line
  flush $::summary
}
repair_summary "revision_b"

# Free the filled rows and take the routes as the repair's wires
remove_fillers
global_route -start_incremental
puts $summary "fillers_removed [expr {[dict size $masters] - [llength [$block getInsts]]}]"

# Repair slew and capacitance, then setup and hold, with the given margins
set slew_margin [revb_env REVB_SLEW_MARGIN]
set hold_margin [revb_env REVB_HOLD_MARGIN]
puts $summary "hold_margin_ps $hold_margin"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_summary "repair_design"
repair_timing -setup -setup_margin [revb_env REVB_SETUP_MARGIN] -skip_cell_moves -skip_placing_again
repair_summary "setup"
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
repair_summary "hold"

# Repair the slew that the hold cells brought, as a second round would
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_summary "repair_design_2"

# Legalize around the cells that stood before, then count the moved ones
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
}
repair_summary "legalized"
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr removed
  }
}

# Write what changed, by instance and master
set units [$block getDbUnitsPerMicron]
set file [open $output/changed.tsv w]
puts $file "instance\tchange\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    set change added
  } elseif {[dict get $masters $name] ne $master} {
    set change resized
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [join [list $name $change $master [expr {$x / double($units)}] [expr {$y / double($units)}]] \t]
}
close $file

# Write the pins still over their limits
report_check_types -max_slew -violators -digits 2 > $output/slew_after.rpt

lassign [repair_changes] added resized
puts $summary "added $added"
puts $summary "resized $resized"
puts $summary "removed $removed"
puts $summary "moved $moved"
set missing [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  dict set missing [get_full_name [get_property $end endpoint]] 1
}
puts $summary "hold_endpoints_missing_after [dict size $missing]"
puts $summary "slew_violations_after [sta::max_slew_violation_count]"
close $summary
puts "revb: $added added, $resized resized, $removed removed, $moved moved; wrote $output"
