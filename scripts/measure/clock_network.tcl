# Clock network pins and their transition

set session_start [clock milliseconds]
source [file join [file dirname [info script]] load_design.tcl]

set output [measure_env MEASURE_OUTPUT]
file mkdir [file dirname $output]
set load_seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]
set trace_start [clock milliseconds]
set sram_masters {fakeram* fakeregfile*}

# List the drivers without parasitics
report_parasitic_annotation -report_unannotated > $output.unannotated
set unannotated [dict create]
set unannotated_count ""
set file [open $output.unannotated]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  } elseif {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated_count $count
  }
}
close $file

# Keep the timer's own slew violations for comparison
report_check_types -max_slew -violators -verbose > $output.violators

# Sort a master once into buffer, inverter, clock gate, register or logic
set master_kinds [dict create]
proc master_kind {cell} {
  global master_kinds sram_masters
  set master [get_property $cell ref_name]
  if {[dict exists $master_kinds $master]} {
    return [dict get $master_kinds $master]
  }
  set kind logic
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  }
  foreach pattern $sram_masters {
    if {[string match $pattern $master]} {
      set kind sram
    }
  }
  dict set master_kinds $master $kind
  return $kind
}

# Collect the leaf pins and ports of a net, down through hierarchical pins
# The net inside an instance carries the name of the instance's port, and
# the walk to it is by that name because a hierarchical pin returns the
# net outside.
proc net_members {net} {
  set members [get_ports -quiet -of_objects $net]
  set nets [list $net]
  set seen [dict create [get_full_name $net] 1]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach pin [get_pins -quiet -of_objects $current] {
      if {![get_property $pin is_hierarchical]} {
        lappend members $pin
        continue
      }
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne "" && ![dict exists $seen [get_full_name $inner]]} {
        dict set seen [get_full_name $inner] 1
        lappend nets $inner
      }
    }
  }
  return $members
}

# Walk each clock from its source, one net and one cell at a time
# Every pin on a clock net is written once with the net's level, which
# counts the cells between the source and the net. A register or SRAM pin
# ends the walk, and any other cell passes the clock on to its outputs.
set table [open $output.partial w]
puts $table "clock\tlevel\tpin\tdirection\tkind\tinstance\tmaster\tnet\tslew_ps"
set seen [dict create]
set nets 0
set pins 0
set sinks 0
set problems {}
if {$unannotated_count ne [dict size $unannotated]} {
  lappend problems "the parasitics report lists [dict size $unannotated] unannotated drivers of \"$unannotated_count\""
}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    lappend problems "clock $clock_name has no source"
    continue
  }
  set front {}
  foreach source $sources {
    lappend front $source
  }
  set level 0
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set driver_name [get_full_name $driver]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        lappend problems "$driver_name drives no net"
        continue
      }
      set net_name [get_full_name $net]
      incr nets
      if {[dict exists $unannotated $driver_name]} {
        lappend problems "$driver_name drives $net_name without parasitics"
      }
      foreach pin [concat [list $driver] [net_members $net]] {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $clock_name,$pin_name]} {
          continue
        }
        dict set seen $clock_name,$pin_name 1
        set direction [get_property $pin direction]
        set cell ""
        if {[get_property $pin is_port]} {
          set kind port
          set instance -
          set master -
        } else {
          set cell [get_cells -of_objects $pin]
          set kind [master_kind $cell]
          set instance [get_full_name $cell]
          set master [get_property $cell ref_name]
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          lappend problems "$pin_name has no slew"
          set slew -
        } else {
          set slew [format %.2f $slew]
        }
        puts $table "$clock_name\t$level\t$pin_name\t$direction\t$kind\t$instance\t$master\t$net_name\t$slew"
        incr pins

        # Pass the clock on through the loads that are no register or SRAM
        if {$pin_name eq $driver_name || $cell eq ""} {
          continue
        }
        if {[get_property $pin is_register_clock] || $kind in {register sram}} {
          incr sinks
          continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
          if {[get_nets -quiet -of_objects $out] ne ""} {
            lappend next $out
          }
        }
      }
    }
    set front [lsort -unique $next]
    incr level
    if {$level > 100} {
      lappend problems "clock $clock_name runs past 100 levels"
      break
    }
  }
}
close $table

# Compare with the nets that the timer counts as clock nets
set timer_nets [llength [sta::find_all_clk_nets]]
set trace_seconds [expr {([clock milliseconds] - $trace_start) / 1000.0}]
set notes [open $output.session w]
puts $notes "corner [measure_env MEASURE_CORNER SS]"
puts $notes "top [measure_env MEASURE_TOP]"
puts $notes "traced_nets $nets"
puts $notes "timer_clock_nets $timer_nets"
puts $notes "pins $pins"
puts $notes "sinks $sinks"
puts $notes [format "load_seconds %.1f" $load_seconds]
puts $notes [format "trace_seconds %.1f" $trace_seconds]
foreach problem $problems {
  puts $notes "problem $problem"
}
close $notes
file rename -force $output.partial $output
puts [format "measure: %d pins on %d clock nets (timer: %d), %d sinks, %d problems, loaded in %.1f s, traced in %.1f s" \
  $pins $nets $timer_nets $sinks [llength $problems] $load_seconds $trace_seconds]
