# Revision B repair of a routed level
#
# Sourced by the level's own script, which sets the margins. The routed
# Revision A database is timed under Revision B's constraints on its own
# extracted parasitics, and hold, slew and setup are repaired by buffers,
# sizes and threshold swaps alone. The clock network, its wires included,
# the registers' places and every cell that the repair leaves alone stay
# where they are, and only the nets of new, resized and moved cells are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_HOOKS)
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_file [open $::env(ECO_REPORT) w]

# Route against the hardened blocks' Revision B abstracts
# The level's database holds its blocks' Revision A abstracts, and their
# Revision B repair routed nets at their edges again, so a route of the
# level that kept clear of Revision A's shapes could touch Revision B's
# (9 shorts at the banks' pins in the slice's sign-off run 2). Each block
# takes a renamed copy of its Revision B abstract and slow and fast views
# for the whole repair, so that the router meets Revision B's shapes and
# reports every wire of the level that touches them, and gets its own
# master back before the database is written.
set block_instances {}
if {[env_var_exists_and_non_empty ECO_BLOCK_MASTER]} {
  set block_master [[ord::get_db] findMaster $::env(ECO_BLOCK_MASTER)]
  if {$block_master eq "NULL"} {
    error "revb: no block master $::env(ECO_BLOCK_MASTER)"
  }
  read_lef $::env(ECO_BLOCK_LEF)
  read_liberty -corner slow $::env(ECO_BLOCK_LIB_SLOW)
  read_liberty -corner fast $::env(ECO_BLOCK_LIB_FAST)
  set revb_master [[ord::get_db] findMaster $::env(ECO_BLOCK_MASTER)_revb]
  if {$revb_master eq "NULL"} {
    error "revb: no master $::env(ECO_BLOCK_MASTER)_revb in $::env(ECO_BLOCK_LEF)"
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $block_master} {
      if {![$inst swapMaster $revb_master]} {
        error "revb: [$inst getName] does not take the master [$revb_master getName]"
      }
      lappend block_instances $inst
    }
  }
  puts $report_file "blocks routed against their Revision B abstract: [llength $block_instances]"
}

# Time the routed layout under Revision B's constraints
# The parasitics come before the constraints, because the port budgets
# count from the register nearest the mean clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(LLC_SDC_FILE)
set_propagated_clock [all_clocks]

proc revb_summary {label} {
  set line [format "revb: %-14s slew %4d  capacitance %3d  hold %8.2f ps  setup %8.2f ps" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $line
  puts $::report_file $line
  flush $::report_file
}
revb_summary "revision_a"

# Keep every cell's master and place, to find what the repair changes
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# Hold the clock network as built
# The walk runs from each clock port through buffers, inverters and clock
# gates, and stops at registers, SRAMs and banks, whose clock pins it keeps.
set clock_nets [get_nets -quiet -of_objects [get_ports [list clk reg_clk]]]
set seen [dict create]
set held_cells 0
while {[llength $clock_nets]} {
  set clock_nets [lassign $clock_nets net]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name $net
  set_dont_touch $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} {
      continue
    }
    set_dont_touch $cell
    incr held_cells
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      lappend clock_nets [get_nets -quiet -of_objects $output]
    }
  }
}
puts $report_file "clock network held: [dict size $seen] nets, $held_cells cells"

# Hold the clock network's wires as built
# Both routers move sound wires to make way for new ones, and the global
# router reroutes the nets around its overflow, so a clock net beside the
# repair's nets would be routed again. Every held net's wire is marked
# FIXED while the repair routes, which the routers leave as it is, and no
# step below takes it off. Each net gets its own wire type back before the
# database is written, and the repair stops if a clock net's wire then
# differs from Revision A's.
proc revb_wire_signature {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
set clock_wires [dict create]
dict for {name sta_net} $seen {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  dict set clock_wires [$net getName] [list [$net getWireType] [revb_wire_signature [$net getWire]]]
  $net setWireType FIXED
}
puts $report_file "clock nets whose wires are held: [dict size $clock_wires]"

# Swap the drivers over the slew limit to SLVT of the same size first, where
# the level asks for it. The threshold flavours of a cell share its outline
# and pins, so a swapped cell keeps its place and its nets keep their
# routes: only the cells and nets that still miss are then buffered,
# resized and routed again.
set vt_masters [dict create]
if {[env_var_exists_and_non_empty ECO_SWAP_VT_FIRST] && $::env(ECO_SWAP_VT_FIRST)} {
  set_max_transition [expr {90.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}] [current_design]
  set vt_violators $::env(ECO_DIR)/slew_violators_vt.rpt
  report_check_types -max_slew -violators -digits 2 > $vt_violators
  source $::env(LLC_SDC_FILE)
  set vt_drivers {}
  set file [open $vt_violators]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne "" && ![dict exists $seen [get_full_name $net]]} {
        lappend vt_drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
      }
    }
  }
  close $file
  # Registers keep their flavour, since a faster clock-to-output takes the
  # hold margin of the paths that they launch
  set registers [dict create]
  foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
  }
  set vt_held 0
  foreach cell [lsort -unique $vt_drivers] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $registers $name] || ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} slvt]} {
      continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      incr vt_held
      continue
    }
    replace_cell $cell $slvt
    dict set vt_masters $name $slvt
  }
  puts $report_file "drivers over the limit swapped to SLVT in place: [dict size $vt_masters], held by the layout: $vt_held"
  revb_summary "swap_vt"
}

# Hold the signal nets that carry a routing rule, and the cells that they
# load
# These are the slice's nets across a bank row, where no repeater can stand.
# A buffer that the repair put ahead of such a net in the strip drove it
# with a BUFx12f where a BUFx16f had driven it, and its far end read 254 ps.
# Their drivers may still be upsized below. Held whole, with their drivers,
# 441 pins stayed over 90 ps in the repair's timing, against 17 with the
# drivers upsized.
set ruled 0
set ruled_loads [dict create]
set ruled_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] ne "NULL" && ![dict exists $seen [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
    dict set ruled_lengths [$net getName] [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
    incr ruled
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ruled_loads [[$iterm getInst] getName] 1
      }
    }
  }
}

# Hold the drivers that the level names as well
if {[env_var_exists_and_non_empty ECO_HELD_DRIVER_NETS]} {
  foreach name $::env(ECO_HELD_DRIVER_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "revb: no net $name to hold its driver"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ruled_loads [[$iterm getInst] getName] 1
      }
    }
  }
}
foreach name [dict keys $ruled_loads] {
  set_dont_touch [get_cells $name]
}
puts $report_file "signal nets with a routing rule held: $ruled, with [dict size $ruled_loads] cells that they load or that the level holds"
revb_keep_logic

# Keep out of the parent's clock wires over the level
# Where the level is a block of a parent, the parent's Revision A clock
# routes run over the block's edge band, and a wire that this repair routes
# there would short them or break their spacing, so that the parent's
# repair would have to route them again. The level names their shapes in
# its own coordinates (eco/clock_keepouts.tcl); they are routing
# obstructions while the repair routes, and are removed before the database
# is written.
set keepouts {}
if {[env_var_exists_and_non_empty ECO_KEEPOUT_SHAPES]} {
  set tech [[ord::get_db] getTech]
  set file [open $::env(ECO_KEEPOUT_SHAPES)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "revb: unparsed keep-out line: $line"
    }
    lassign $line layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "revb: keep-out on unknown layer $layer_name"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  }
  close $file
  if {![llength $keepouts]} {
    error "revb: no keep-out in $::env(ECO_KEEPOUT_SHAPES)"
  }
}
puts $report_file "keep-outs of the parent's clock wires: [llength $keepouts]"

# Free the rows and take the routes as the repair's wires
remove_fillers
global_route -start_incremental

# Buffer and resize the drivers over the slew and capacitance limits
set slew_margin $::env(ECO_SLEW_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
revb_summary "repair_design"

# Give a data buffer that still drives a pin over the limit the strongest
# size of its threshold voltage, since its slew comes from the wire
set_max_transition [expr {90.0 * (100 - $slew_margin) / 100}] [current_design]
set violators $::env(ECO_DIR)/slew_violators.rpt
report_check_types -max_slew -violators -digits 2 > $violators
source $::env(LLC_SDC_FILE)
set drivers {}
set file [open $violators]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && ![dict exists $seen [get_full_name $net]]} {
      lappend drivers {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
    }
  }
}
close $file
set upsized 0
foreach cell [lsort -unique $drivers] {
  if {[dict exists $ruled_loads [get_full_name $cell]]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavor] && $master ne "BUFx16f_ASAP7_75t_$flavor"} {
    replace_cell $cell BUFx16f_ASAP7_75t_$flavor
    incr upsized
  }
}
puts $report_file "buffers upsized on pins over the limit: $upsized"
revb_summary "upsize"

# Repair setup where the new cells took it, then pad the hold ends that
# miss, then the slew of the hold cells
revb_repair_setup $::env(ECO_SETUP_MARGIN)
revb_summary "setup"
revb_repair_hold $::env(ECO_HOLD_MARGIN)
revb_summary "hold"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
revb_summary "repair_design_2"

# Give the nets made by the repair the level's routing rules
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Legalize the new and resized cells around the others, which stay put
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || ([dict get $masters $name] ne $master
      && !([dict exists $vt_masters $name] && [dict get $vt_masters $name] eq $master))} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
revb_summary "legalized"

# Take the wires off every net of a new, resized or moved cell, but for the
# held clock nets
proc revb_unroute {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
        && ![dict exists $::clock_wires [$net getName]]} {
      dict set ::revb_routed [$net getName] 1
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set unrouted 0
set revb_routed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [dict get $places $name] ne [$inst getLocation]} {
    incr unrouted [revb_unroute $inst]
  }
}
puts $report_file "cells new or resized: [dict size $changed], nets unrouted: $unrouted"

# Route the changed nets again
global_route -end_incremental

# Keep the repair's wires off the tracks beside the clock wires
# The clock nets carry a rule of double spacing, which the routers keep
# around a clock wire that they route but not around a FIXED one, so that a
# net that the repair routes again, or one that the router moves to make
# way for it, could take the track next to a clock wire and add to the
# clock net's coupling. Along every clock wire under the global routes of
# the nets routed again, the track that the clock rule keeps free on each
# side is blocked, in pieces of a micron, wherever no wire, via, supply or
# block lies within spacing of the piece; the blockages stay until the
# routes are final.
proc revb_cells {x0 y0 x1 y1} {
  set cells {}
  set grid $::clock_track_grid
  for {set ix [expr {$x0 / $grid}]} {$ix <= $x1 / $grid} {incr ix} {
    for {set iy [expr {$y0 / $grid}]} {$iy <= $y1 / $grid} {incr iy} {
      lappend cells "$ix,$iy"
    }
  }
  return $cells
}
set clock_track_grid [expr {4 * $units}]
set tech [[ord::get_db] getTech]

# Cells of a 4 um grid under the global routes of the nets routed again, by
# layer
set guide_cells [dict create]
foreach name [dict keys $revb_routed] {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer_name [[$guide getLayer] getName]
    foreach cell [revb_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set guide_cells "$layer_name,$cell" 1
    }
  }
}

# Pieces of the free tracks beside the clock wires there
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pieces [dict create]
set piece_cells [dict create]
set shape [odb::dbShape]
proc revb_add_piece {layer_name x0 y0 x1 y1} {
  foreach box $::blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return
    }
  }
  set key [list $layer_name $x0 $y0 $x1 $y1]
  if {[dict exists $::pieces $key]} {
    return
  }
  dict set ::pieces $key 1
  foreach cell [revb_cells $x0 $y0 $x1 $y1] {
    dict lappend ::piece_cells "$layer_name,$cell" $key
  }
}
foreach name [dict keys $clock_wires] {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getRoutingLevel] < 2 || [$layer_rule getSpacing] <= [$layer getSpacing]} {
      continue
    }
    set layer_name [$layer getName]
    set space [$layer getSpacing]
    set width [$layer getWidth]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    if {![dict exists $guide_cells "$layer_name,[expr {(($x0 + $x1) / 2) / $clock_track_grid}],[expr {(($y0 + $y1) / 2) / $clock_track_grid}]"]} {
      # the segment's middle is outside the routes; look at its ends too
      set inside 0
      foreach cell [revb_cells $x0 $y0 $x1 $y1] {
        if {[dict exists $guide_cells "$layer_name,$cell"]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      for {set px $x0} {$px < $x1} {incr px $units} {
        set qx [expr {min($px + $units, $x1)}]
        revb_add_piece $layer_name $px [expr {$y1 + $space}] $qx [expr {$y1 + $space + $width}]
        revb_add_piece $layer_name $px [expr {$y0 - $space - $width}] $qx [expr {$y0 - $space}]
      }
    } else {
      for {set py $y0} {$py < $y1} {incr py $units} {
        set qy [expr {min($py + $units, $y1)}]
        revb_add_piece $layer_name [expr {$x1 + $space}] $py [expr {$x1 + $space + $width}] $qy
        revb_add_piece $layer_name [expr {$x0 - $space - $width}] $py [expr {$x0 - $space}] $qy
      }
    }
  }
}

# Leave out every piece within spacing of a shape of the layout
set dropped [dict create]
proc revb_drop_near {layer x0 y0 x1 y1} {
  set layer_name [$layer getName]
  set reach [expr {[$layer getSpacing] - 1}]
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  foreach cell [revb_cells $x0 $y0 $x1 $y1] {
    if {![dict exists $::piece_cells "$layer_name,$cell"]} {
      continue
    }
    foreach key [dict get $::piece_cells "$layer_name,$cell"] {
      lassign $key - px0 py0 px1 py1
      if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
        dict set ::dropped $key 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
              revb_drop_near [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
            }
          }
        } elseif {[[$box getTechLayer] getType] eq "ROUTING"} {
          revb_drop_near [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          revb_drop_near [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
        }
      }
    } else {
      revb_drop_near [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
set clock_tracks {}
dict for {key -} $pieces {
  if {![dict exists $dropped $key]} {
    lassign $key layer_name x0 y0 x1 y1
    lappend clock_tracks [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  }
}
puts $report_file "tracks beside clock wires blocked: [llength $clock_tracks] pieces, [dict size $dropped] left open beside other shapes"

set drc_report $::env(ECO_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Route again the nets that a marker names and those of the cells under it,
# but for the held clock nets, up to three times. A marker between a
# blockage and held clock wires alone is left: neither can move, and it goes
# with the blockage, which is removed before the database is written.
proc revb_marked_nets {report} {
  set nets [dict create]
  set windows {}
  set blockage_markers 0
  if {![file exists $report]} {
    return [list $nets $windows $blockage_markers]
  }
  set file [open $report]
  set skip 0
  while {[gets $file line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      set names [lmap name [regexp -all -inline {net:\S+} $line] {string range $name 4 end}]
      set skip [expr {[string match "*obstruction:*" $line] && [llength $names] > 0}]
      foreach name $names {
        if {![dict exists $::clock_wires $name]} {
          set skip 0
        }
      }
      if {$skip} {
        incr blockage_markers
        continue
      }
      foreach name $names {
        dict set nets $name 1
      }
    }
    if {!$skip && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend windows [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return [list $nets $windows $blockage_markers]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [revb_marked_nets $drc_report] nets windows
  if {![llength $windows]} {
    break
  }
  global_route -start_incremental
  set rerouted 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $clock_wires $net_name]} {
      dict set revb_routed $net_name 1
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  foreach window $windows {
    lassign [lmap value $window {expr {round($value * $units)}}] x0 y0 x1 y1
    set margin [expr {2 * $units}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin
          && [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
        incr rerouted [revb_unroute $inst]
      }
    }
  }
  puts $report_file "route pass $pass: [llength $windows] markers, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
lassign [revb_marked_nets $drc_report] nets windows blockage_markers
puts $report_file "route markers left: [llength $windows], and $blockage_markers between blockages and held clock wires alone"

# Report the held nets whose new route is over a fifth longer
set longer 0
dict for {name before} $ruled_lengths {
  set wire [[$block findNet $name] getWire]
  if {$before > 0 && $wire ne "NULL" && [$wire getLength] > 1.2 * $before} {
    puts $report_file [format "longer route: %s from %.1f to %.1f um" $name \
      [expr {$before / double($units)}] [expr {[$wire getLength] / double($units)}]]
    incr longer
  }
}
puts $report_file "held nets routed over a fifth longer: $longer"

# Take the keep-outs and the blockages beside the clock wires off, give the
# clock nets their own wire type back and compare their wires with
# Revision A's
foreach obstruction [concat $keepouts $clock_tracks] {
  odb::dbObstruction_destroy $obstruction
}
set clock_changed {}
dict for {name held} $clock_wires {
  lassign $held wire_type signature
  set net [$block findNet $name]
  $net setWireType $wire_type
  if {[$net getWire] eq "NULL" || [revb_wire_signature [$net getWire]] ne $signature} {
    lappend clock_changed $name
  }
}
puts $report_file "clock nets whose wires differ from Revision A: [llength $clock_changed]"
if {[llength $clock_changed]} {
  close $report_file
  error "revb: [llength $clock_changed] clock nets' wires differ from Revision A's (first: [lindex $clock_changed 0])"
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the changes against Revision A
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
  } else {
    if {[dict get $masters $name] ne $master} {
      incr resized
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
}
puts $report_file "cells added $added, resized $resized, moved $moved"
close $report_file

# The blocks take their own master again, under which the netlist, the DEF
# and the GDS name them
foreach inst $block_instances {
  if {![$inst swapMaster $block_master]} {
    error "revb: [$inst getName] does not take its master back"
  }
}
orfs_write_db $::env(ECO_DIR)/6_1_fill.odb
puts "revb: wrote $::env(ECO_DIR)/6_1_fill.odb"
