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
