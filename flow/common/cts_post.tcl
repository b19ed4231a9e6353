# After the clock tree: clock the SRAMs from the register tree, then
# repair setup and hold on the propagated clocks
#
# Each SRAM clock pin taken off by cts_pre.tcl is fed from the ungated tree
# net whose arrival, with two buffers and the branch, comes nearest 30 ps
# ahead of the registers' mean, within 80 um of the pin. One buffer stands
# at the net's nearest pin and drives the branch, the other beside the SRAM
# drives its clock pin. With the one buffer beside the SRAM, branches of up
# to 100 um loaded the tree nets and reached 102.7 ps of slew at SS at the
# buffers' inputs; driven from the tree end, those of over 80 um still
# reached 85 ps at the second buffer. Clock gates are never crossed, since
# an SRAM must see every edge.

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set sram_clock_early 30.0
set sram_buffer_delay 25.0
set sram_wire_delay 0.2
set sram_branch_limit 80.0
set sram_buffer_master BUFx12f_ASAP7_75t_L

# Buffers and inverters of the ungated tree, from the clock port down
proc llc_ungated_tree {block port} {
  set bterm [$block findBTerm $port]
  set front [list [$bterm getNet]]
  set buffers {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
          continue
        }
        set out [llc_output_iterm $inst]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        lappend buffers $inst
        lappend next [$out getNet]
      }
    }
    set front $next
  }
  return $buffers
}

proc llc_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc llc_iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[llength $::llc_sram_clock_pins]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_mean [llc_report_clock_arrivals "tree alone"]
  set goal [expr {$register_mean - $sram_clock_early}]

  # Tree nets with their late arrival and the positions of their pins
  set candidates {}
  foreach inst [llc_ungated_tree $block clk] {
    set out [llc_output_iterm $inst]
    set time [get_property [get_pins [$inst getName]/[[$out getMTerm] getName]] arrival_max_rise]
    set points {}
    foreach iterm [[$out getNet] getITerms] {
      lappend points [$iterm getInst]
    }
    lappend candidates [list [$out getNet] $time $points]
  }
  puts [format "cts_post: SRAM clock goal %.1f ps, %d tree nets" $goal [llength $candidates]]

  # Buffer each SRAM clock pin from the tree net whose arrival, with the
  # buffer's delay and the wire from the net's nearest pin, comes nearest
  # the goal
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $sram_buffer_master]
  set index 0
  foreach entry $::llc_sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [llc_iterm_center $iterm] px py
    set best ""
    foreach candidate $candidates {
      lassign $candidate net time points
      set distance ""
      foreach point $points {
        lassign [$point getLocation] x y
        set here [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
          set nearest [list $x $y]
        }
      }
      if {$distance > $sram_branch_limit * $units} {
        continue
      }
      set estimate [expr {$time + 2 * $sram_buffer_delay + $sram_wire_delay * $distance / double($units)}]
      set miss [expr {abs($estimate - $goal)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $candidate
        set best_miss $miss
        set best_distance $distance
        set best_point $nearest
      }
    }
    if {$best eq ""} {
      error "cts_post: no tree net for $inst_name/$pin_name"
    }
    set feed [lindex $best 0]

    # Drive the branch from the tree net's nearest pin, and the SRAM pin
    # from a second buffer beside it
    set feed_buffer [odb::dbInst_create $block $master clkbuf_sram_feed_$index]
    set branch [odb::dbNet_create $block clknet_sram_feed_$index]
    $branch setSigType CLOCK
    $feed_buffer setLocation {*}$best_point
    $feed_buffer setPlacementStatus PLACED
    [$feed_buffer findITerm A] connect $feed
    [$feed_buffer findITerm Y] connect $branch

    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set leaf [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    set inst_box [$inst getBBox]
    set bx [expr {$px < ([$inst_box xMin] + [$inst_box xMax]) / 2 ? [$inst_box xMin] - 2 * $units : [$inst_box xMax] + $units}]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    puts [format "cts_post: %s/%s by clkbuf_sram_%d from %s (%.1f ps), %.1f um away" $inst_name $pin_name \
      $index [$feed getName] [lindex $best 1] [expr {$best_distance / double($units)}]]
    incr index
  }
  global_connect
  detailed_placement

  estimate_parasitics -placement
  llc_report_clock_arrivals "SRAMs hung"
}

# Timing repair on the built tree, with the constraints read again so that
# port delays count from the registers' mean clock arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LLC_SDC_FILE)
set_propagated_clock [all_clocks]
llc_report_clock_arrivals "before repair"
repair_timing_helper
detailed_placement
estimate_parasitics -placement
set register_mean [llc_report_clock_arrivals "after repair"]
set arrival_file [open $::env(RESULTS_DIR)/clock_arrival.txt w]
puts $arrival_file [format "register_mean_ps %.1f" $register_mean]
close $arrival_file
report_worst_slack -max
report_worst_slack -min
report_tns
