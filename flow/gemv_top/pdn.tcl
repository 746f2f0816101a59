# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Put the M5 straps every 5.4 um. The offset puts a pair just inside the west end of the east column's rows.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.9

# Start M8 with VDD at the south edge, because the bottom VDD rail serves two rows of port buffers
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.34 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Keep the M5 to M8 stacks to six cut rows, so that their M6 landing stays 0.454 um tall (M6.W.2 allows 0.64).
# The cut pitch is set because the default V6 array comes out 34 nm apart.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 6

# Space the M8 to M9 cuts, because pdngen's default array breaks the kit's via rules there
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins through M7 straps
define_pdn_grid -name part -voltage_domains CORE -macro -cells gemv_part -halo {1 1 1 1}

# Center a VSS and VDD pair on each partition, because the drop analysis draws a partition's current at the middle of its M6 pins
set part_width [expr {[[[ord::get_db] findMaster gemv_part] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set part_strap_offset [expr {fmod($part_width / 2 - 0.4, 5.4)}]
add_pdn_stripe -grid part -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset $part_strap_offset

# Space the M6 to M7 cuts 78 nm apart, because pdngen puts them 34 nm apart and the deck wants 45
add_pdn_connect -grid part -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid part -layers {M7 M8}
