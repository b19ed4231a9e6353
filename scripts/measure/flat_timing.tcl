# Flat timing across the slice and its banks

source [file join [file dirname [info script]] load_design.tcl]

set report [measure_env MEASURE_OUTPUT]
file mkdir [file dirname $report]

# Record what was read
set file [open $report w]
puts $file "corner $corner"
puts $file "mode $mode"
puts $file "netlists [measure_env MEASURE_NETLISTS]"
puts $file "spef $spef"
puts $file "block_spefs $block_spefs"
close $file
report_parasitic_annotation >> $report

# Worst slack and total negative slack
report_worst_slack -max -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -max -digits 2 >> $report
report_tns -min -digits 2 >> $report

# Ten worst setup and hold paths
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
puts "measure: timing in $report"
