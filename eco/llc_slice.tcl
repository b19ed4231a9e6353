# Revision B repair of the slice

# Margins in percent of the slew and capacitance limits, and in ps of setup
# and hold slack. Hold keeps 5 ps for flat timing, whose mean clock arrival
# takes in the banks' registers.
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_MARGIN) 5

# Nets across a bank row whose drivers stay as built. Upsized to BUFx16f,
# each was routed again with a detour of 50 to 116 um, and its far end read
# 108 to 200 ps in the flow's extraction, against 102 to 106 ps when held.
set ::env(ECO_HELD_DRIVER_NETS) "net475 net48427 net52826 net61606 net61724"

# The banks are routed against their Revision B abstract, a renamed copy of
# it and of their slow and fast views (eco/eco.mk)
set ::env(ECO_BLOCK_MASTER) llc_bank
set ::env(ECO_BLOCK_LEF) $::env(LLC_BANK_VIEWS)/llc_bank_revb.lef
set ::env(ECO_BLOCK_LIB_SLOW) $::env(LLC_BANK_VIEWS)/llc_bank_revb_SS.lib
set ::env(ECO_BLOCK_LIB_FAST) $::env(LLC_BANK_VIEWS)/llc_bank_revb_FF.lib
source [file join [file dirname [info script]] revb.tcl]
