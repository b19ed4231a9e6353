# Slice pins

source [file join [file dirname [info script]] .. common pins.tcl]
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Interleave two beat buses bit by bit
proc interleave {first second} {
  set bits {}
  foreach a [pins_of_bus $first] b [pins_of_bus $second] {
    lappend bits $a $b
  }
  return $bits
}

# Split a list of pins into two halves around a middle group
proc around {pins middle} {
  set half [expr {[llength $pins] / 2}]
  return [concat [lrange $pins 0 [expr {$half - 1}]] $middle [lrange $pins $half end]]
}

# Core side on the north edge
# The ports take the middle 60% of the edge, with the handshakes in the
# middle of it, so that each handshake reaches all of its registers within
# one cycle. In the middle third, the nets from the strips across the bank
# rows filled M7 over the central banks, where they ran longer around each
# other and nine of them missed the slew limit by up to 9 ps.
set north_data [concat [pins_of_bus core_req_data] [interleave core_wd_data core_rsp_data] [pins_of_bus core_rsp_id]]
set north_control {}
foreach base {core_req_valid core_req_ready core_wd_valid core_wd_ready core_rsp_valid core_rsp_ready core_rsp_last core_rsp_error} {
  lappend north_control {*}[pins_of_bus $base]
}
set north [around $north_data $north_control]
pins_spread $north north M5 [expr {0.2 * $width}] [expr {0.8 * $width}]

# Memory side on the south edge
set south_data [concat [pins_of_bus mem_req_data] [interleave mem_wb_data mem_fill_data] \
  [pins_of_bus mem_wb_addr] [pins_of_bus mem_fill_tag]]
set south_control {}
foreach base {mem_req_valid mem_req_ready mem_wb_valid mem_wb_ready mem_wb_last mem_fill_valid mem_fill_ready} {
  lappend south_control {*}[pins_of_bus $base]
}
set south [around $south_data $south_control]
pins_spread $south south M5 [expr {0.2 * $width}] [expr {0.8 * $width}]

# Register port, clocks, resets and scan on the west edge, level with the
# spine that holds their logic
set west {}
foreach base {
  scan_en scan_in scan_out rst_n clk reg_clk reg_rst_n
  reg_req reg_write reg_ack reg_addr reg_wdata reg_rdata
} {
  lappend west {*}[pins_of_bus $base]
}
set middle [expr {$height / 2}]
pins_spread $west west M4 [expr {$middle - 28.0}] [expr {$middle + 28.0}]

pins_check_all [concat $north $south $west]
puts "pins: [llength $north] north, [llength $south] south, [llength $west] west"
