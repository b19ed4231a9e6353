# Revision B repair of the slice

# Margins in percent of the slew and capacitance limits, and in ps of setup
# and hold slack. Hold keeps 5 ps for flat timing, whose mean clock arrival
# takes in the banks' registers.
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_MARGIN) 5
source [file join [file dirname [info script]] revb.tcl]
