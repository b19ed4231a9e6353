# Clock arrival summary for the layout logs
#
# llc_report_clock_arrivals TITLE prints, for the rising-edge registers
# (macros apart), the least, mean and largest late clock arrival and their
# spread, and the arrival at each macro clock pin against that mean. It
# returns the mean.

proc llc_report_clock_arrivals {title} {
  set register_times {}
  set macro_times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[catch {get_property $pin arrival_max_rise} time]} {
      continue
    }
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_times [list [get_full_name $pin] $time]
    } else {
      lappend register_times $time
    }
  }
  if {![llength $register_times]} {
    puts "clock arrivals ($title): no register has a clock arrival"
    return 0.0
  }
  set sorted [lsort -real $register_times]
  set least [lindex $sorted 0]
  set most [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  puts [format "clock arrivals (%s): %d registers, least %.1f, mean %.1f, largest %.1f, spread %.1f" \
    $title [llength $sorted] $least $mean $most [expr {$most - $least}]]
  foreach entry [lsort -index 0 $macro_times] {
    lassign $entry name time
    puts [format "clock arrivals (%s): %s at %.1f, %+.1f from the register mean" $title $name $time [expr {$time - $mean}]]
  }
  return $mean
}

# Delay each hardened bank's clock pin so that the mean clock arrival at its
# registers, the pin's arrival plus the bank's routed register mean from its
# views, meets the mean of the level's own registers. The tree builder
# balances the pins by the views' insertion delay and left the banks'
# registers 20 to 45 ps ahead of the top's, which broke the flat skew limit
# and flat hold at the top's input registers. At the tree, the estimate put
# the bank pins 22 ps later against the top's registers than extraction did,
# so this runs on the routed layout. Each round adds one buffer beside each
# pin that is more than half a buffer short, and returns the buffers added;
# the last round only reports, so that no rounds report alone.
proc llc_balance_block_clocks {rounds} {
  set block [ord::get_db_block]
  set bank_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [regexp {^fake} [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend bank_pins $iterm
    }
  }
  if {![llength $bank_pins]} {
    return {}
  }
  set arrival_file $::env(LLC_BANK_VIEWS)/llc_bank_clock_arrival.txt
  if {![file readable $arrival_file]} {
    error "clock balance: no bank register mean in $arrival_file"
  }
  set file [open $arrival_file]
  set bank_mean [lindex [read $file] 1]
  close $file
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set stage_delay 18.0
  set added {}
  for {set round 0} {$round <= $rounds} {incr round} {
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      set time [get_property $pin arrival_max_rise]
      set iterm [sta::sta_to_db_pin $pin]
      if {$time ne "" && $time ne "INF" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend times $time
      }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set count 0
    foreach iterm $bank_pins {
      set inst [$iterm getInst]
      set time [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      set short [expr {$target - $time - $bank_mean}]
      puts [format "clock balance: round %d, %s registers at %.1f ps, %.1f ps short of the top's %.1f" $round \
        [$inst getName] [expr {$time + $bank_mean}] $short $target]
      if {$round == $rounds || $short < $stage_delay / 2} {
        continue
      }
      set name clkbuf_bank_[$inst getName]_[llength $added]
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block clknet_bank_[$inst getName]_[llength $added]]
      $leaf setSigType CLOCK
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $leaf
      $iterm connect $leaf
      lappend added $name
      incr count
    }
    if {!$count} {
      break
    }
  }
  return $added
}
