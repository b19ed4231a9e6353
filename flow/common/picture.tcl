# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw about 520 pixels across, cells and macros as outlines, without
# supply nets, pin names or the lower metal inside cells and SRAMs
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 520.0}]
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false {Shape Types/Pin Names} false {Misc/Detailed view} true
  Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
