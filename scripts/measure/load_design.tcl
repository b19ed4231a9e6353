# Routed design for measurement

proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "measure: $name is not set"
  }
  return $default
}

proc measure_require {path} {
  if {![file readable $path]} {
    error "measure: cannot read $path"
  }
}

# Read the cell and SRAM views of one corner
# The SRAM views are typical only and serve every corner, derated by the SDC.
set corner [measure_env MEASURE_CORNER SS]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "measure: no single $group $vt library for corner $corner"
    }
    lappend lib_files [lindex $found 0]
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  lappend lib_files $lib_dir/$sram.lib
}
foreach view [measure_env MEASURE_EXTRA_LIBS none] {
  if {$view ne "none"} {
    lappend lib_files $view
  }
}
foreach lib $lib_files {
  measure_require $lib
  read_liberty $lib
}
puts "measure: corner $corner, [llength $lib_files] libraries"

# Link the netlists
# MEASURE_NETLISTS lists the level's netlist first; for a flat slice the
# bank's netlist follows, and its parasitics go on each copy by instance.
set top [measure_env MEASURE_TOP]
foreach netlist [measure_env MEASURE_NETLISTS] {
  measure_require $netlist
  read_verilog $netlist
}
link_design $top
puts "measure: linked $top"

# Read the parasitics
set spef [measure_env MEASURE_SPEF none]
if {$spef eq "none"} {
  error "measure: MEASURE_SPEF is not set; routed parasitics are needed"
}
measure_require $spef
read_spef $spef
set block_spefs [measure_env MEASURE_BLOCK_SPEFS none]
if {$block_spefs ne "none"} {
  foreach {path file} $block_spefs {
    measure_require $file
    read_spef -path $path $file
  }
}
puts "measure: parasitics of $spef"

# Read the constraints of one mode on the built tree
set mode [measure_env MEASURE_MODE func]
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc [measure_env MEASURE_SDC]
measure_require $sdc
source $sdc
set_propagated_clock [all_clocks]
puts "measure: $sdc in mode $mode"
