# Slice power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M7 straps run over the banks and are the slice's supply pins. The
# M5 and M6 straps feed the top's own cells and stop at the banks.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Vias from M6 to M7 stand at the via rule's pitch, because pdngen packs
# them closer than the V6 spacing rule allows.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Bank supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells llc_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
