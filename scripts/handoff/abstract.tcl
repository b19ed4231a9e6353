# Abstract of a routed level

set odb $::env(HANDOFF_ODB)
set output $::env(HANDOFF_OUTPUT)
set hook $::env(HANDOFF_ABSTRACT_TCL)
foreach path [list $odb $hook] {
  if {![file readable $path]} {
    error "handoff: cannot read $path"
  }
}

# Read the routed layout
read_db $odb

# Write the abstract
# scripts/abstract_pins.py then gives the pins their own wire and closes
# the cut layers.
source $hook
file mkdir [file dirname $output]
write_block_abstract $output.partial
file rename -force $output.partial $output
puts "handoff: wrote the abstract $output"
