# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(PLACED_REPORT)
file mkdir [file dirname $report]

# Worst slack and paths
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Count cells by threshold and area
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  set cell_area [expr {$cell_area + $area}]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set file [open $report a]
puts $file [format "cells %d (LVT %d, RVT %d, SLVT %d)" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts $file [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $file [format "cell_area %.1f um2, macro_area %.1f um2, core_area %.1f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts $file [format "utilization %.1f%% of the core outside macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $file
puts "placed report: $report"
