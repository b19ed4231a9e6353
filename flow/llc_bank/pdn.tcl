# Bank power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the bank's supply pins, which the top joins from M7.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Rank files
# A rank file is 8.4 um wide, so it met only one or two of the core's M5
# straps of each supply, and the first one dropped 1.56% of VDD. Both get
# M5 straps at a third of the core pitch.
define_pdn_grid -name rank_files -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_stripe -grid rank_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid rank_files -layers {M4 M5}
add_pdn_connect -grid rank_files -layers {M5 M6}

# SRAM supply pins
# The SRAM pins are M4 bars across the whole macro, so the M5 straps that
# run over it drop vias onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default
add_pdn_connect -grid sram -layers {M4 M5}
