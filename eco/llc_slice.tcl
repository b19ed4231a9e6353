# Revision B repair of the slice

# Margins in percent of the slew and capacitance limits, and in ps of setup
# and hold slack. Hold keeps 5 ps for flat timing, whose mean clock arrival
# takes in the banks' registers.
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_MARGIN) 5

# Drivers over the slew limit take SLVT in place before any is resized, so
# that their nets keep Revision A's routes. On the layouts of commit b31c4fe
# the swap of 822 drivers (registers keep their flavour) left 48 of
# Revision A's 653 pins over 90 ps in the repair's timing; the upsizes alone
# had routed 1,654 nets again, some with detours through the crowded middle
# columns.
set ::env(ECO_SWAP_VT_FIRST) 1

# Nets across a bank row whose drivers keep their size (they may still take
# SLVT in place). Upsized to BUFx16f, each was routed again: the first five
# with detours of 50 to 116 um and the next three with detours of 92 to
# 138 um (far ends at 108 to 243 ps in the flow's extraction), and the last
# six, which run 220 to 239 um in the middle columns, 1 to 8 um longer,
# reading 0.4 to 10 ps worse than on their Revision A routes.
set ::env(ECO_HELD_DRIVER_NETS) "net475 net48427 net52826 net61606 net61724
  net52749 net53012 net53123
  net30301 net62521 net30243 net53481 net62519 net59102"

# The banks are routed against their Revision B abstract, a renamed copy of
# it and of their slow and fast views (eco/eco.mk)
set ::env(ECO_BLOCK_MASTER) llc_bank
set ::env(ECO_BLOCK_LEF) $::env(LLC_BANK_VIEWS)/llc_bank_revb.lef
set ::env(ECO_BLOCK_LIB_SLOW) $::env(LLC_BANK_VIEWS)/llc_bank_revb_SS.lib
set ::env(ECO_BLOCK_LIB_FAST) $::env(LLC_BANK_VIEWS)/llc_bank_revb_FF.lib
source [file join [file dirname [info script]] revb.tcl]
