# Held drivers of the slice's Revision B repair, layouts of commit 9a0ba03

# Nets across a bank row whose drivers stay as built. Upsized to BUFx16f,
# each was routed again with a detour of 48 to 140 um, and its far end read
# 122 to 254 ps where Revision A's route had read under 120 ps. The names
# are those of Revision A's slice as built at commit 9a0ba03. To repeat
# that repair, set this list in eco/llc_slice.tcl in place of its own.
set ::env(ECO_HELD_DRIVER_NETS) "net59869 net59884 net62253 net63968"
