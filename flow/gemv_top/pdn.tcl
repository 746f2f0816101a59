# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and M5 straps in the spine and the east column
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5

# M8 and M9 over the whole die
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of the M5 to M8 stacks as well, because their V6 arrays come out 34 nm apart by default
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08

# Space the M8 to M9 cuts, because pdngen's default array breaks the kit's via rules there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins through M7 straps
define_pdn_grid -name part -voltage_domains CORE -macro -cells gemv_part -halo {1 1 1 1}
add_pdn_stripe -grid part -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7

# Space the M6 to M7 cuts, because pdngen puts them 34 nm apart and the deck wants 45
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid part -layers {M7 M8}
