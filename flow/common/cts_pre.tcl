# Before the clock tree: take the SRAM clock pins off the clock nets
#
# The tree builder puts macros on a macro tree of their own, which it does
# not balance against the registers. The SRAM clock pins are therefore taken
# off their nets here and clocked from the register tree by cts_post.tcl,
# for a planned early arrival. Hardened banks stay on the tree, which
# balances them by the clock tree paths of their timing views.

# Clock wires go on M5, whose resistance is well under the default estimate.
set_wire_rc -clock -layer M5

# Aim the tree 10 ps under the clock transition limit, since leaves that
# drive many clock gates read up to 72.8 ps once routed and extracted. The
# limit is read again from the constraints after the tree.
set_max_transition -clock_path 60 [get_clocks clk]

set ::llc_sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::llc_sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: took [llength $::llc_sram_clock_pins] macro clock pins off their nets"
