# Flow checks after global placement

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set failures {}

# Read the constraints as written and catch any that match nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -line {(not found|does nothing)} $messages]
if {$unmatched} {
  lappend failures "$unmatched constraints match nothing"
}

# Find endpoints without a constraint
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
if {[regexp {There (is|are) (\d+) unconstrained endpoints?} $messages -> - count]} {
  puts $messages
  lappend failures "$count unconstrained endpoints"
}

# Hold every macro inside the die, fixed and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Find supply pins left off the supply nets
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr floating
      }
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no supply net"
}

puts "placed checks: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
  foreach failure $failures {
    puts "placed checks: FAIL $failure"
  }
  exit 1
}
puts "placed checks: PASS"
