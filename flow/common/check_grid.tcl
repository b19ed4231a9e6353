# Supply grid check

# Stop the flow if any macro pin or placed cell is cut off from its
# supply grid.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
