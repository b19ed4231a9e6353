# Revision B repair of the bank

# Margins in percent of the slew and capacitance limits, and in ps of setup
# and hold slack. Revision A's routed repair matched sign-off's hold within
# 0.2 ps with 2 ps in hand.
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_MARGIN) 2
source [file join [file dirname [info script]] revb.tcl]
