# Slice global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(GROUTE_REPORT)
file mkdir [file dirname $report]

# Route with the platform's layer adjustment and keep going past overflow,
# so that the map shows where the spine is short of tracks
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file [file rootname $report]_congestion.rpt
write_db $::env(RESULTS_DIR)/4_groute_trial.odb

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
puts "global route report: $report"
