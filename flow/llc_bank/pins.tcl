# Bank pins

source [file join [file dirname [info script]] .. common pins.tcl]
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Interleave the four beat buses bit by bit
set data_buses {wd_data fill_data rsp_data wb_data}
set lo_group {}
set hi_group {}
for {set bit 0} {$bit < 256} {incr bit} {
  foreach bus $data_buses {
    if {$bit < 128} {
      lappend lo_group "$bus\[$bit\]"
    } else {
      lappend hi_group "$bus\[$bit\]"
    }
  }
}

# Lookup ports and the data side's handshakes and sideband
set center_group {}
foreach base {
  rsp_valid rsp_id rsp_last rsp_error rsp_credit wd_valid wd_credit
  req_valid req_data req_credit fac_valid fac_class fac_value fac_commit
  inj_arm inj_done busy swept evt_fill_valid evt_fill_class evt_evict_valid
  evt_evict_class evt_parity miss_valid miss_data miss_grant
  fill_valid fill_entry fill_credit wb_valid wb_addr wb_last wb_grant
} {
  lappend center_group {*}[pins_of_bus $base]
}

# Clock, reset and scan at the west end of the port edge
set test_group {}
foreach base {clk rst_n scan_en scan_in scan_out} {
  lappend test_group {*}[pins_of_bus $base]
}
pins_spread $test_group south M5 0.5 2.0

# Place the low beat halves under the west data columns, the lookup ports
# in the middle and the high halves under the east columns. Each group
# takes a stretch of the edge in proportion to its pin count.
set start 2.5
set stretch [expr {$width - 0.5 - $start}]
set total [expr {[llength $lo_group] + [llength $center_group] + [llength $hi_group]}]
foreach group [list $lo_group $center_group $hi_group] {
  set span [expr {$stretch * [llength $group] / $total}]
  pins_spread $group south M5 $start [expr {$start + $span}]
  set start [expr {$start + $span}]
}

pins_check_all [concat $test_group $lo_group $center_group $hi_group]
puts "pins: [llength [concat $test_group $lo_group $center_group $hi_group]] pins on the port edge"
