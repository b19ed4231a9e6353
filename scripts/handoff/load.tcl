# Routed level for the hand-off

proc handoff_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

proc handoff_require {path} {
  if {![file readable $path]} {
    error "handoff: cannot read $path"
  }
}

set level [handoff_env HANDOFF_LEVEL]
set corners [handoff_env HANDOFF_CORNERS]
set output [handoff_env HANDOFF_OUTPUT]
file mkdir [file dirname $output]

# Read the cell and SRAM views of each corner, and the bank's view at the slice
# The SRAM views are typical only and serve every corner, derated by the SDC.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_count 0
foreach corner $corners {
  set lib_files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "handoff: no single $group $vt library for corner $corner"
      }
      lappend lib_files [lindex $found 0]
    }
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    lappend lib_files $lib_dir/$sram.lib
  }
  set block_view [handoff_env HANDOFF_BLOCK_VIEW_$corner none]
  if {$block_view ne "none"} {
    lappend lib_files $block_view
  }
  foreach lib $lib_files {
    handoff_require $lib
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
    incr lib_count
  }
}
puts "handoff: $level at $corners, $lib_count libraries"

# Read the routed layout
set odb [handoff_env HANDOFF_ODB]
handoff_require $odb
read_db $odb
puts "handoff: read $odb"

# Stop on a placed block without a timing view
# Only the masters that the layout places count: the slice's Revision B
# database also holds the renamed bank abstract that its repair routed
# against (eco/revb.tcl), which nothing places.
set placed_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $placed_masters {
  if {[$master isBlock] && [llength [get_lib_cells -quiet */$name]] == 0} {
    error "handoff: block $name has no timing view"
  }
}

# Read the parasitics at each corner
set spef [handoff_env HANDOFF_SPEF]
handoff_require $spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
puts "handoff: read $spef"

# Stop on any driver with a load but no parasitics
# Outputs and ports that drive nothing have no wire, so nothing to annotate.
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
    error "handoff: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated]} {
  error "handoff: [llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}
puts "handoff: every driver with a load has parasitics ($unloaded without a load)"
