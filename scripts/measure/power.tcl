# Power of a routed design under simulated activity

source [file join [file dirname [info script]] load_design.tcl]

set report [measure_env MEASURE_OUTPUT]
file mkdir [file dirname $report]
set file [open $report w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file "netlists [measure_env MEASURE_NETLISTS]"
close $file

# Sort the leaf cells by level
# Every hierarchical child of the top is a partition and forms a level of
# its own. SRAMs are told apart as the timer's macro group tells them.
set scene [sta::cmd_scene]
set clock_period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set partitions [get_cells -quiet -filter "is_hierarchical == true" *]
set levels [list top]
foreach partition $partitions {
  lappend levels [get_full_name $partition]
}
set leaves {}
set leaf_level {}
set leaf_kind {}
foreach leaf [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name [get_full_name $leaf]
  set level top
  set slash [string first / $name]
  if {$slash > 0 && [lsearch -exact $levels [string range $name 0 [expr {$slash - 1}]]] >= 0} {
    set level [string range $name 0 [expr {$slash - 1}]]
  }
  set master [get_property $leaf ref_name]
  if {![info exists macro_master($master)]} {
    set cell [get_property $leaf liberty_cell]
    set macro_master($master) [expr {$cell ne "" && ([get_property $cell is_memory] || [get_property $cell is_macro])}]
  }
  lappend leaf_level $level
  lappend leaf_kind [expr {$macro_master($master) ? "macro" : "standard"}]
  lappend leaves $leaf
}
puts "measure: [llength $leaves] leaf cells in [llength $levels] levels"

# Collect the register clock pins of each level
foreach level $levels {
  set clock_pins($level) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  set slash [string first / $name]
  if {[info exists clock_pins([string range $name 0 [expr {$slash - 1}]])]} {
    set level [string range $name 0 [expr {$slash - 1}]]
  }
  lappend clock_pins($level) $pin
}

# Report power once for each activity file
# Every file annotates the same register outputs, clock gates and ports, so
# a later file replaces all that the one before it set.
foreach activity [measure_env MEASURE_ACTIVITY] {
  measure_require $activity
  source $activity
  set file [open $report a]
  puts $file "activity $activity"
  close $file
  report_activity_annotation >> $report
  report_power -digits 6 >> $report

  # Sum internal, switching and leakage power of each level
  foreach level $levels {
    foreach kind {standard macro} {
      set sums($level,$kind) {0.0 0.0 0.0 0.0}
      set counts($level,$kind) 0
    }
  }
  foreach leaf $leaves level $leaf_level kind $leaf_kind {
    set power [sta::instance_power $leaf $scene]
    set sum {}
    foreach part $sums($level,$kind) value $power {
      lappend sum [expr {$part + $value}]
    }
    set sums($level,$kind) $sum
    incr counts($level,$kind)
  }

  set file [open $report a]
  foreach level $levels {
    foreach kind {standard macro} {
      puts $file [format "level %s %s cells %d internal %.6e switching %.6e leakage %.6e total %.6e" \
        $level $kind $counts($level,$kind) {*}$sums($level,$kind)]
    }
  }

  # Read back the clock activity at each level's clock entry and registers
  # A partition behind a closed root gate must read zero here, which shows
  # that the gate's traced activity reached the partition's clock tree.
  foreach level $levels {
    set entry [expr {$level eq "top" ? [get_ports clk] : [get_pins $level/clk]}]
    set entry_activity [expr {[lindex [get_property $entry activity] 0] * $clock_period}]
    set largest 0.0
    set total 0.0
    foreach pin $clock_pins($level) {
      set pin_activity [expr {[lindex [get_property $pin activity] 0] * $clock_period}]
      set largest [expr {max($largest, $pin_activity)}]
      set total [expr {$total + $pin_activity}]
    }
    set count [llength $clock_pins($level)]
    puts $file [format "clock %s entry %.6f registers %d largest %.6f mean %.6f" \
      $level $entry_activity $count $largest [expr {$count ? $total / $count : 0.0}]]
  }
  close $file
  puts "measure: power under $activity"
}
puts "measure: power in $report"
