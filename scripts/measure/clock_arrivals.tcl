# Clock arrivals at register and SRAM clock pins

source [file join [file dirname [info script]] load_design.tcl]

set clock_name [measure_env MEASURE_CLOCK clk]
set output [measure_env MEASURE_OUTPUT]
file mkdir [file dirname $output]
set sram_masters {fakeram* fakeregfile*}
set block_masters {llc_bank}

# Show how much of the design the parasitics cover
report_parasitic_annotation

# Write early and late arrival and slew of every rising-edge clock pin
# Clock gates are latches and are not returned for -edge_triggered.
set pins [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins]
set file [open $output.partial w]
puts $file "pin\tkind\tmaster\tearly_ps\tlate_ps\tslew_ps"
set counts [dict create register 0 sram 0 block 0 unclocked 0]
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind register
  foreach pattern $sram_masters {
    if {[string match $pattern $master]} {
      set kind sram
    }
  }
  if {$master in $block_masters} {
    set kind block
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    dict incr counts unclocked
    puts $file "[get_full_name $pin]\tunclocked\t$master\t-\t-\t-"
    continue
  }
  dict incr counts $kind
  puts $file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $kind $master $early $late $slew]
}
close $file
file rename -force $output.partial $output
puts [format "measure: %d register, %d SRAM and %d block clock pins, %d without an arrival, in %s" \
  [dict get $counts register] [dict get $counts sram] [dict get $counts block] [dict get $counts unclocked] $output]
