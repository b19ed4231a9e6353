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
set_propagated_clock [all_clocks]

# Write the views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $views/llc_bank_$corner.lib
# Shapes grow by one step only, and stay exact within 2 um of the edge,
# so that the slice's router still reaches the pins between the bank's own
# wires. Closing every layer in use shut the pins in (DRT-0073).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 1 -edge_detail 2.0 $views/llc_bank.lef
}
puts "views: wrote the $corner view into $views"
