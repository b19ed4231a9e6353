# Routed level under Revision B constraints

proc revb_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "revb: $name is not set"
  }
  return $default
}

proc revb_require {path} {
  if {![file readable $path]} {
    error "revb: cannot read $path"
  }
}

proc revb_ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set_thread_count [revb_env REVB_THREADS 3]
set level [revb_env REVB_LEVEL]
set corners [revb_env REVB_CORNERS]
set mode [revb_env REVB_MODE]
set output [revb_env REVB_OUTPUT]
file mkdir $output

# Read the cell and SRAM views of each corner, and the bank's view at the slice
# The SRAM views are typical only and serve every corner, derated by the SDC.
# Two corners go into one session only for the repair trial, as in the flow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_count 0
set block_views {}
foreach corner $corners {
  set lib_files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "revb: no single $group $vt library for corner $corner"
      }
      lappend lib_files [lindex $found 0]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    lappend lib_files $lib_dir/$sram.lib
  }
  set block_view [revb_env REVB_BLOCK_VIEW_$corner none]
  if {$block_view ne "none"} {
    lappend lib_files $block_view
    lappend block_views $block_view
  }
  foreach lib $lib_files {
    revb_require $lib
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
    incr lib_count
  }
}
puts "revb: $level at $corners in mode $mode, $lib_count libraries"

# Read the routed layout and its parasitics
set odb [revb_env REVB_ODB]
set spef [revb_env REVB_SPEF]
revb_require $odb
revb_require $spef
read_db $odb
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
set block [ord::get_db_block]
puts "revb: read $odb and $spef"

# Read the level's constraints on the built tree
set sdc [revb_env REVB_SDC]
revb_require $sdc
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set summary [open $output/summary.txt w]
puts $summary "level $level"
puts $summary "corners $corners"
puts $summary "mode $mode"
puts $summary "odb $odb"
puts $summary "spef $spef"
puts $summary "block_views [expr {[llength $block_views] ? $block_views : "none"}]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "reva_worst_hold_ps [revb_ps [sta::worst_slack_cmd min]]"
puts $summary "reva_worst_setup_ps [revb_ps [sta::worst_slack_cmd max]]"
puts $summary "reva_slew_violations [sta::max_slew_violation_count]"

# Add the hold guard band to the uncertainty that the SDC sets on each clock
# set_clock_uncertainty replaces a value, so the SDC's own is read back from
# a written copy and the guard band is added to it.
set hold_add [revb_env REVB_HOLD_ADD_PS]
set written $output/reva.sdc
write_sdc $written
set hold_before [dict create]
set file [open $written]
while {[gets $file line] >= 0} {
  if {![string match "set_clock_uncertainty*" $line]} {
    continue
  }
  if {[regexp -- {-(rise_|fall_)?(from|to)\M} $line]} {
    error "revb: uncertainty between clocks is not handled: $line"
  }
  if {![regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.e]+)\s+(.+)$} $line -> kind value target]} {
    error "revb: unread line in $written: $line"
  }
  if {[string trim $kind] eq "-setup"} {
    continue
  }
  foreach clock [get_clocks [regsub -all {[\[\]{}]|get_clocks} $target ""]] {
    dict set hold_before [get_name $clock] $value
  }
}
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  set before [expr {[dict exists $hold_before $name] ? [dict get $hold_before $name] : 0.0}]
  set after [expr {$before + $hold_add}]
  set_clock_uncertainty -hold $after $clock
  puts $summary [format "hold_uncertainty_ps %s %.2f %.2f" $name $before $after]
  puts "revb: hold uncertainty of $name from $before to $after ps"
}

# Tighten the data transition limit; the clock paths keep their own
set data_slew [revb_env REVB_DATA_SLEW_PS]
set_max_transition $data_slew [current_design]
puts $summary "data_slew_limit_ps $data_slew"
puts $summary "revb_worst_hold_ps [revb_ps [sta::worst_slack_cmd min]]"
puts $summary "revb_worst_setup_ps [revb_ps [sta::worst_slack_cmd max]]"
puts $summary "revb_slew_violations [sta::max_slew_violation_count]"
flush $summary
