# Repair on the routed database: slew, capacitance, setup and hold
#
# The routed layout is timed on the parasitics of extract.tcl, whose
# extraction lumps a long wire's coupling at one end as sign-off's does. The
# router's own extraction spreads it along the wire and read 155 ps where
# that reads 287 ps. Only new and resized cells move, and only their nets
# and those of moved cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set slew_margin $::env(ECO_SLEW_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set report_file $::env(ECO_REPORT)
set block [ord::get_db_block]

# Time the routed layout on the extracted parasitics
# The parasitics come first, because the port budgets count from the
# register nearest the mean clock arrival. Chosen before them, that
# register clocked 14.2 ps after the routed mean at SS, and the flow read
# input hold that much better than sign-off did.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(LLC_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_summary {label} {
  set line [format "eco: %-14s slew %4d  capacitance %3d  hold %8.2f ps  setup %8.2f ps" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $line
  return $line
}
set summary [list [eco_summary "routed"]]

# Keep the placement and masters to find what the repair changes
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Bring the banks' registers to the top's mean clock arrival
source [file join [file dirname [info script]] clock_tree.tcl]
set balanced [llc_balance_block_clocks 4]
puts "eco: [llength $balanced] buffers ahead of the banks' clock pins"
lappend summary [eco_summary "clock balance"]

# Resize and buffer the drivers over the limits
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
lappend summary [eco_summary "repair_design"]

# Give the buffers that drive a pin over the limit the strongest size of
# their threshold voltage. The repair leaves them, because their slew comes
# from the wire, and the nets across a bank row then met the limit with
# BUFx16f where BUFx4 read up to 149 ps. Clock buffers stay within the
# tree's list.
set_max_transition [expr {120.0 * (100 - $slew_margin) / 100}] [current_design]
set violators [file join $::env(REPORTS_DIR) eco_slew_pins.rpt]
report_check_types -max_slew -violators -digits 2 > $violators
set_max_transition 120 [current_design]
set drivers {}
set file [open $violators]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
close $file
set upsized 0
foreach cell_name [lsort -unique $drivers] {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set strongest [expr {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK" ? "BUFx12f" : "BUFx16f"}]
  if {$master ne "${strongest}_ASAP7_75t_$flavor"} {
    replace_cell $cell ${strongest}_ASAP7_75t_$flavor
    incr upsized
  }
}
puts "eco: upsized $upsized buffers that drive pins over the limit"
lappend summary [eco_summary "upsize"]

# Split the nets whose loads still miss with a buffer halfway between the
# driver and those loads, or, where that point lies on a macro, where the
# line back to the driver leaves it. A net across a bank row then keeps
# only the crossing after the buffer.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set units [$block getDbUnitsPerMicron]
proc eco_on_macro {macros x y margin} {
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}
set_max_transition [expr {120.0 * (100 - $slew_margin) / 100}] [current_design]
report_check_types -max_slew -violators -digits 2 > $violators
set_max_transition 120 [current_design]
set missed [dict create]
set file [open $violators]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    set pin [get_pins $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    # Clock pins are listed above their own limit, with no margin, since a
    # split moves the arrival of every register below it.
    dict lappend missed [get_full_name $net] $pin_name
  }
}
close $file
set split 0
dict for {net_name loads} $missed {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [sta::pin_location [get_pins $load]] x y
    set sum_x [expr {$sum_x + $x * 1e6 * $units}]
    set sum_y [expr {$sum_y + $y * 1e6 * $units}]
  }
  lassign [sta::pin_location $driver] driver_x driver_y
  set driver_x [expr {$driver_x * 1e6 * $units}]
  set driver_y [expr {$driver_y * 1e6 * $units}]
  set middle_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set middle_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  set x $middle_x
  set y $middle_y
  set steps 200
  for {set step 1} {$step <= $steps && [eco_on_macro $macros $x $y $units]} {incr step} {
    set x [expr {$middle_x + ($driver_x - $middle_x) * $step / $steps}]
    set y [expr {$middle_y + ($driver_y - $middle_y) * $step / $steps}]
  }
  # Skip a data buffer beside the driver, which leaves the crossing as it
  # is and costs setup. On a clock net such a buffer still takes the far
  # loads' wire off the driver.
  set clock [expr {[[$block findNet $net_name] getSigType] eq "CLOCK"}]
  if {[eco_on_macro $macros $x $y $units] || (!$clock && hypot($x - $driver_x, $y - $driver_y) < 20 * $units)} {
    continue
  }
  insert_buffer -buffer_cell [expr {$clock ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_R"}] \
    -load_pins $loads -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name eco_split -net_name eco_split_net
  incr split
}
puts "eco: split $split nets whose loads still miss"
lappend summary [eco_summary "split"]

# Apply the level's routing rules to the nets made since global routing
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Repair setup where the buffers have taken it
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
lappend summary [eco_summary "setup"]

# Pad the hold ends that miss, and no others
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
lappend summary [eco_summary "hold"]

# Legalize the new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
set changed [lsort $changed]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off the nets of new, resized and moved cells
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && [lsearch -exact -sorted $changed $name] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [llength $changed] new or resized cells, wires taken off $rewired nets"

# Route the changed nets again and fill the rows
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Clear what the router left, up to three times: the cells named in a
# violation move by a site or more, and every net of the cells around it is
# routed again. The bank's first route left two end-of-line markers between
# one net and a register's pin that the router alone did not clear.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![file exists $drc_report]} {
    break
  }
  set violating {}
  set crowded {}
  set windows {}
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    foreach source [regexp -all -inline {(?:net|inst):\S+} $line] {
      set kind [lindex [split $source :] 0]
      set name [join [lrange [split $source :] 1 end] :]
      if {$kind eq "net"} {
        lappend violating $name
      } else {
        lappend crowded $name
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend windows [lmap value [list [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] [expr {$x1 + 1.5}] [expr {$y1 + 1.5}]] {
        expr {round($value * $units)}
      }]
    }
  }
  close $file
  if {![llength $windows]} {
    break
  }

  # Move the named cells with a site of room on each side
  global_route -start_incremental
  set crowded [lsort -unique $crowded]
  set crowded_insts {}
  foreach name $crowded {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend crowded_insts $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $crowded_insts $inst] < 0} {
      $inst setPlacementStatus FIRM
    }
  }
  set padded [get_cells -quiet $crowded]
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Route the nets around each violation again
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend violating [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  set violating [lsort -unique $violating]
  set rewired 0
  foreach net_name $violating {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: pass $pass moves [llength $crowded] cells and routes $rewired nets again around [llength $windows] violations"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_DIR)/6_1_fill.odb
set file [open $report_file w]
puts $file [join $summary \n]
close $file
