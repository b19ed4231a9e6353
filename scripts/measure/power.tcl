# Power of a routed design under simulated activity

source [file join [file dirname [info script]] load_design.tcl]

set report [measure_env MEASURE_OUTPUT]
file mkdir [file dirname $report]
set file [open $report w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file "netlists [measure_env MEASURE_NETLISTS]"
close $file

# Report power once for each activity file
# Every file annotates the same register outputs and ports, so a later file
# replaces all that the one before it set.
foreach activity [measure_env MEASURE_ACTIVITY] {
  measure_require $activity
  source $activity
  set file [open $report a]
  puts $file "activity $activity"
  close $file
  report_activity_annotation >> $report
  report_power -digits 6 >> $report
  puts "measure: power under $activity"
}
puts "measure: power in $report"
