# Timing and limits of a routed layout on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Parasitics before the constraints, which choose the port budgets'
# reference register by its clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(LLC_SDC_FILE)
set_propagated_clock [all_clocks]

# The banks' register means against the top's
source [file join [file dirname [info script]] clock_tree.tcl]
llc_balance_block_clocks 0

# Write the counts, the worst slacks and the pins over the limits
set file [open $::env(ECO_REPORT) w]
puts $file [format "slew violations %d, capacitance violations %d, worst hold %.2f ps, worst setup %.2f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $file
report_check_types -max_slew -max_capacitance -violators -digits 2 >> $::env(ECO_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 2 >> $::env(ECO_REPORT)
puts "eco_report: [exec head -1 $::env(ECO_REPORT)]"
