# Bank timing views and abstract

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_NAME)
file mkdir $views

# Read one corner's cells and the routed bank
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Leave the port drivers out of the constraints, because a timing model
# counts the clock port's driver into every arc.
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEWS_SPEF)

# The views for the slice's clock tree and sign-off time the bank's own tree.
# Those for synthesis and placement take its clock as ideal, because the
# slice's clocks are ideal there too, and the bank's insertion would
# otherwise add to every arc against the slice's registers.
set suffix ""
if {[info exists ::env(VIEW_CLOCKS)] && $::env(VIEW_CLOCKS) eq "ideal"} {
  set suffix _ideal
} else {
  set_propagated_clock [all_clocks]
}

# Write the views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llc_bank_$corner$suffix -cell_name llc_bank $views/llc_bank_$corner$suffix.lib
# Shapes stay exact within 2 um of the edge and the inside is closed, so
# that the slice's router reaches the pins between the bank's own wires.
# Closing every layer in use shut the pins in (DRT-0073), and grown shapes
# joined neighbouring pins. scripts/abstract_pins.py then takes the pins'
# own shapes out of the obstructions.
if {$corner eq "SS" && $suffix eq ""} {
  # Mean late clock arrival at the registers, routed, for the slice's tree
  set times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend times $time
    }
  }
  set arrival_file [open $views/llc_bank_clock_arrival.txt w]
  puts $arrival_file [format "register_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]]
  close $arrival_file
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $views/llc_bank.abstract.lef
}
puts "views: wrote the $corner$suffix view into $views"
