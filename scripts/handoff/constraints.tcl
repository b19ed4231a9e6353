# Resolved constraints of one mode

source [file join [file dirname [info script]] load.tcl]

# Read the level's constraints in the mode, on the built tree
# The constraints choose the port budgets' reference register from the
# clock arrivals of the corners loaded, so the written file names that
# register and holds no call to the helper that chose it.
set mode [handoff_env HANDOFF_MODE]
set sdc [handoff_env HANDOFF_SDC]
handoff_require $sdc
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::env(SDC_FOR_VIEWS) 0
set ::clock_tree_built 1

# Note each constraint command that the source runs
set called {}
proc handoff_called {command args} {
  lappend ::called [lindex $command 0]
}
foreach command {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_case_analysis set_timing_derate
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
} {
  if {[info commands $command] ne ""} {
    trace add execution $command enter handoff_called
  }
}
source $sdc
set_propagated_clock [all_clocks]
puts "handoff: $sdc in mode $mode"

# Write them resolved
write_sdc -no_timestamp $output.partial

# Drop the library from the port drivers
# The writer names the first corner's library, and the source names none,
# so that the file serves every corner.
set file [open $output.partial]
set written_text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $written_text {\1} written_text
set file [open $output.partial w]
puts -nonewline $file $written_text
close $file

# Check that every kind of constraint set is written
set commands [lsort -unique $called]
foreach command $commands {
  if {![regexp -line "^$command\\M" $written_text]} {
    error "handoff: $output.partial has no $command, which $sdc runs"
  }
}
if {[regexp {at_mean_arrival|sdc\.tcl} $written_text]} {
  error "handoff: $output.partial still refers to the helper"
}
if {![regexp -- {-reference_pin} $written_text]} {
  error "handoff: $output.partial has no port delay from a reference register"
}
file rename -force $output.partial $output
puts "handoff: wrote $output ([llength [split $written_text \n]] lines, commands [join $commands {, }])"
