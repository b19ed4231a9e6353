# Keep-outs of a hardened block from the clock wires of its parent
#
# Revision B keeps the parent's clock routes as Revision A built them, and
# where such a route runs over a block's edge band, a wire that the block's
# own repair routes there would short it or break its spacing. This script
# reads the parent's routed Revision A database and writes, in the block's
# own coordinates, every shape of a clock net (signal type CLOCK) that lies
# over an instance of the block, on the layers that the block routes and
# the cuts between them, clipped to the block's outline. The block's repair
# (eco/revb.tcl, ECO_KEEPOUT_SHAPES) makes them routing obstructions while
# it routes, and removes them before it writes its database.
#
# Inputs: KEEPOUT_ODB (parent database), KEEPOUT_MASTER (block master),
# KEEPOUT_TOP_LAYER (block's top routing layer), KEEPOUT_FILE (output: one
# line "LAYER x0 y0 x1 y1" a shape, in microns).

read_db $::env(KEEPOUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

set top_layer [$tech findLayer $::env(KEEPOUT_TOP_LAYER)]
if {$top_layer eq "NULL"} {
  error "clock_keepouts: no layer $::env(KEEPOUT_TOP_LAYER)"
}
set top_level [$top_layer getRoutingLevel]

# Layers that the block routes, and the cuts between them
proc keepout_layer {layer} {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $::top_level}]
  }
  if {$type eq "CUT"} {
    set upper [$layer getUpperLayer]
    return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= $::top_level}]
  }
  return 0
}

# The block's instances, with their outline and orientation
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(KEEPOUT_MASTER)} {
    lappend instances $inst
  }
}
if {![llength $instances]} {
  error "clock_keepouts: no instance of $::env(KEEPOUT_MASTER)"
}
set master [[lindex $instances 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# A box of the parent in the block's coordinates, for the orientations that
# the parent uses: N (R0) and FS (MX)
proc to_block {inst x0 y0 x1 y1} {
  set origin [$inst getBBox]
  set ox [$origin xMin]
  set oy [$origin yMin]
  switch -- [$inst getOrient] {
    R0 {
      return [list [expr {$x0 - $ox}] [expr {$y0 - $oy}] [expr {$x1 - $ox}] [expr {$y1 - $oy}]]
    }
    MX {
      return [list [expr {$x0 - $ox}] [expr {$::height - ($y1 - $oy)}] [expr {$x1 - $ox}] [expr {$::height - ($y0 - $oy)}]]
    }
    default {
      error "clock_keepouts: [$inst getName] has orientation [$inst getOrient], which this script does not map"
    }
  }
}

# The block's own pin shapes, by layer: a parent's wire that lands on a pin
# is the pin's connection, which the block's pin already reserves
set pin_boxes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc on_pin {layer x0 y0 x1 y1} {
  if {![dict exists $::pin_boxes $layer]} {
    return 0
  }
  foreach box [dict get $::pin_boxes $layer] {
    lassign $box px0 py0 px1 py1
    if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
      return 1
    }
  }
  return 0
}

set shapes [dict create]
set on_pins 0
set clock_nets 0
set nets_over 0
proc keep_box {layer x0 y0 x1 y1} {
  if {![keepout_layer $layer]} {
    return 0
  }
  set found 0
  foreach inst $::instances {
    set box [$inst getBBox]
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cx0 [expr {max($x0, [$box xMin])}]
    set cy0 [expr {max($y0, [$box yMin])}]
    set cx1 [expr {min($x1, [$box xMax])}]
    set cy1 [expr {min($y1, [$box yMax])}]
    set local [to_block $inst $cx0 $cy0 $cx1 $cy1]
    if {[on_pin [$layer getName] {*}$local]} {
      incr ::on_pins
      continue
    }
    dict set ::shapes [list [$layer getName] {*}$local] 1
    set found 1
  }
  return $found
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set over 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      # A via's boxes count from its origin, on each of its layers
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set over [expr {[keep_box [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
          [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]] || $over}]
      }
    } else {
      set over [expr {[keep_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] || $over}]
    }
  }
  incr nets_over $over
}
if {!$clock_nets} {
  error "clock_keepouts: no clock net in $::env(KEEPOUT_ODB)"
}

set file [open $::env(KEEPOUT_FILE).tmp w]
puts $file "# Keep-outs of $::env(KEEPOUT_MASTER) from the clock wires of [$block getName] over its [llength $instances] instances, written by eco/clock_keepouts.tcl"
foreach key [lsort [dict keys $shapes]] {
  lassign $key layer x0 y0 x1 y1
  puts $file [format "%s %.3f %.3f %.3f %.3f" $layer [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
}
close $file
file rename -force $::env(KEEPOUT_FILE).tmp $::env(KEEPOUT_FILE)
puts "clock_keepouts: $clock_nets clock nets, $nets_over over [llength $instances] instances of $::env(KEEPOUT_MASTER), $on_pins shapes on its pins left out, [dict size $shapes] shapes on layers up to $::env(KEEPOUT_TOP_LAYER) written to $::env(KEEPOUT_FILE)"
