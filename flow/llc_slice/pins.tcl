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

# Core side on the north edge
set north {}
foreach base {core_req_valid core_req_ready core_req_data} {
  lappend north {*}[pins_of_bus $base]
}
lappend north {*}[interleave core_wd_data core_rsp_data]
foreach base {core_wd_valid core_wd_ready core_rsp_valid core_rsp_ready core_rsp_id core_rsp_last core_rsp_error} {
  lappend north {*}[pins_of_bus $base]
}
pins_spread $north north M5 12.0 [expr {$width - 12.0}]

# Memory side on the south edge
set south {}
foreach base {mem_req_valid mem_req_ready mem_req_data} {
  lappend south {*}[pins_of_bus $base]
}
lappend south {*}[interleave mem_wb_data mem_fill_data]
foreach base {mem_wb_valid mem_wb_ready mem_wb_addr mem_wb_last mem_fill_valid mem_fill_ready mem_fill_tag} {
  lappend south {*}[pins_of_bus $base]
}
pins_spread $south south M5 12.0 [expr {$width - 12.0}]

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
