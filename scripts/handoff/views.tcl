# Timing view of a routed level

source [file join [file dirname [info script]] load.tcl]
if {[llength $corners] != 1} {
  error "handoff: a timing view takes one corner a session, not $corners"
}

# Copy the constraints without their port drivers
# A timing model counts the clock port's driver into every arc, and the
# slice's constraints have no switch that leaves it out.
set sdc [handoff_env HANDOFF_SDC]
set view_sdc [handoff_env HANDOFF_VIEW_SDC]
handoff_require $sdc
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "handoff: the set_driving_cell line of $sdc goes on over several lines"
    }
    incr removed
    continue
  }
  lappend kept $line
}
if {!$removed} {
  error "handoff: $sdc has no set_driving_cell line to leave out"
}
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "handoff: $view_sdc is $sdc without $removed set_driving_cell line"

# Read them in the mode of the bank's views
# The bank's views are written in the layout flow's mode, with scan_en free,
# so that the model holds the functional and the scan arcs alike.
set mode [handoff_env HANDOFF_MODE]
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $output.partial
file rename -force $output.partial $output
puts "handoff: wrote the $corner view $output"

