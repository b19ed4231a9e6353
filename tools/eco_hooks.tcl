# Router options of the Revision B repair

# Keep the netlist's logic: no pin swaps, rebuilt cones or copied gates
proc revb_keep_logic {} {
  set_opt_config -keep_logic 1
}

# Repair setup by sizing and buffering alone. Cell moves, the finishing
# steps and buffer removal are left out, because they move placed cells,
# change the clock tree or take cells out of the frozen netlist.
proc revb_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again \
    -skip_last_gasp -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_remap
}

# Pad only the hold ends that miss the margin
proc revb_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
