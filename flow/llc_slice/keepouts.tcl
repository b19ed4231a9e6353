# Slice keep-outs

# Keep rows a little off every bank, the same on both sides, because the
# row cutter sorts each pair of halo values.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set across [expr {round(1.0 * $dbu)}]
set along [expr {round(1.08 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} {
    odb::dbBox_create $inst $across $along $across $along
  }
}
