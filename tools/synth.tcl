# Synthesis of one level

lassign $argv level out_dir threads
if {$level ni {llc_bank llc_slice}} {
  error "usage: gatesyn tools/synth.tcl llc_bank|llc_slice OUT_DIR THREADS"
}
if {$threads eq ""} {
  set threads 4
}
file mkdir $out_dir
puts "synthesis: $level into $out_dir on $threads threads"
set_thread_count $threads

# Read the slow-corner cells, LVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty $cell_libs

# Read the SRAM views after the cells, which set the units
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib]

# Read the routed bank's view at the top, with the bank clock ideal as the
# slice's clock is here
set bank_view build/llc_bank/views/llc_bank_SS_ideal.lib
if {[info exists ::env(LLC_BANK_VIEW)]} {
  set bank_view $::env(LLC_BANK_VIEW)
}
if {$level eq "llc_slice"} {
  if {![file exists $bank_view]} {
    error "synthesis: the bank view $bank_view is missing"
  }
  puts "synthesis: bank timing from $bank_view"
  read_liberty $bank_view
}

# Keep out flip-flops that have no scan twin, and the scan flip-flops,
# which the scan step swaps in after placement
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets
if {$level eq "llc_bank"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_n reg_rst_n}
}

# Gate register enables with the kit's clock gate. The slice takes up to
# 64 registers a gate: left to drive alone, it got 3,520 gates of about six
# registers each and went over its cell limit. The bank keeps its gates of
# six, whose cells its floorplan was sized for.
if {$level eq "llc_slice"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 64
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

# Read the RTL, for the bank without the top's own units
set rtl_files [lsort [glob rtl/*.sv]]
if {$level eq "llc_bank"} {
  set rtl_files [lsearch -all -inline -not -regexp $rtl_files {^rtl/llc_(slice|top_)}]
  read_rtl -top llc_bank {*}$rtl_files
} else {
  read_rtl -top llc_slice -blackbox llc_bank {*}$rtl_files
}

# Read the constraints in functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Synthesize, keeping the stages and hints that guide the equivalence check
synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# Write the reports
report_results > $out_dir/$level.results.txt
report_cell_usage > $out_dir/$level.cells.txt
report_estimate -path_count 4 > $out_dir/$level.estimate.txt
report_checks -path_count 20 > $out_dir/$level.paths.txt
report_check_types -violators > $out_dir/$level.limits.txt
write_register_record $out_dir/$level.registers.tsv

# Count cells by threshold voltage
set vt_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr vt_count SLVT }
    *_ASAP7_75t_L { dict incr vt_count LVT }
    *_ASAP7_75t_R { dict incr vt_count RVT }
    default { dict incr vt_count other }
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
}
set std_cells [expr {[dict get $vt_count LVT] + [dict get $vt_count RVT] + [dict get $vt_count SLVT]}]
set slvt_share [expr {100.0 * [dict get $vt_count SLVT] / max($std_cells, 1)}]
set summary [open $out_dir/$level.vt.txt w]
puts $summary "standard_cells $std_cells"
puts $summary "macros [dict get $vt_count other]"
puts $summary "flip_flops $flops"
dict for {vt count} $vt_count {
  puts $summary "$vt $count"
}
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
close $summary
puts [format "synthesis: %d standard cells, %d flip-flops, SLVT %.1f%%" $std_cells $flops $slvt_share]

# Write the netlist
write_netlist $out_dir/$level.v
puts "synthesis: wrote $out_dir/$level.v"
