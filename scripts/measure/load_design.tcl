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

# Stop on any driver with a load but no parasitics
# Outputs and ports that drive nothing have no wire, so nothing to annotate;
# they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "measure: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "measure: $unloaded drivers without a load have no parasitics"
if {[llength $unannotated]} {
  error "measure: [llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}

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
