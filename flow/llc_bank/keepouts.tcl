# Bank keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep-outs by master: the halo across, the halo along, and the soft strip
# beyond the halo on the pin edge. The fakeram pins all lie on the left
# edge of the master.
set keepouts {
  fakeram_256x128   {0.5 0.54 1.0}
  fakeram7_64x256   {0.5 0.54 1.5}
  fakeregfile_64x64 {0.5 0.54 1.0}
}

# Halos are given the same on both sides, because the row cutter sorts
# each pair of values and would move a larger pin-side halo to the back.
# The soft strips keep global placement away from the SRAM pins, so that
# the hold buffers placed after the clock tree, and those of later
# revisions, find free rows there.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $keepouts $master]} {
    continue
  }
  lassign [dict get $keepouts $master] across along soft
  set side [expr {round($across * $dbu)}]
  set end [expr {round($along * $dbu)}]
  odb::dbBox_create $inst $side $end $side $end

  set box [$inst getBBox]
  set width [expr {round($soft * $dbu)}]
  switch [$inst getOrient] {
    R0 - MX {
      set x1 [expr {[$box xMin] - $side - $width}]
      set x2 [expr {[$box xMin] - $side}]
    }
    MY - R180 {
      set x1 [expr {[$box xMax] + $side}]
      set x2 [expr {[$box xMax] + $side + $width}]
    }
    default {
      error "keepouts: [$inst getName] is [$inst getOrient], expected R0, MX, MY or R180"
    }
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
