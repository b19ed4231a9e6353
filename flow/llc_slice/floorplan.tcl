# Slice outline and rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Banks and strips reach the die edges, so the core must fill it, except
# two rows along the north and south edges. The M5 straps stop short of the
# pins there, so a rail on the die edge would get no via to them.
set edge_rows [expr {round(0.54 * $dbu)}]
if {[$core xMin] != [$die xMin] || [$core yMin] != [$die yMin] + $edge_rows ||
    [$core xMax] != [$die xMax] || [$core yMax] != [$die yMax] - $edge_rows} {
  error "floorplan: the core must equal the die less 0.54 um along the north and south edges"
}

# Width on the site and M5 pin grid, height on row pairs and the M4 grid,
# so that the banks land on the same tracks as in their own layout.
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
foreach {size step name} [list [$die dx] 0.432 width [$die dy] 2.16 height] {
  if {$size % round($step * $dbu) != 0} {
    error "floorplan: die $name [expr {$size / double($dbu)}] um is off its $step um grid"
  }
}

# Report the rows
set rows [$block getRows]
set sites [[lindex $rows 0] getSiteCount]
puts [format "floorplan: die %.3f x %.3f um, %d rows of %d sites" $width $height [llength $rows] $sites]
