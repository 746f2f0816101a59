# Partition abstract and timing views

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)

# Load one corner only, because a second corner's clock-to-output would leak into this view
set tags [dict create slow SS typical TT fast FF]
set tag [dict get $tags $corner]
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PART_DB)

# Propagate the partition's own tree where its database has one, so that its latency goes into the arcs
set ::clock_tree_built [regexp {^[456]_} [file tail $::env(PART_DB)]]

# Read the partition SDC without its port drivers.
# write_timing_model would count the clock driver into every arc, which makes hold look better at the top than it is.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics of a final database, and estimate them before that
set spef [file rootname $::env(PART_DB)].spef
if {[file exists $spef] && [string match 6_* [file tail $spef]]} {
  read_spef $spef
} else {
  source $::env(PROJECT_ROOT)/flow/lib/rc.tcl
  estimate_parasitics -placement
}

# Write the views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/gemv_part.lef
}
write_timing_model -library_name gemv_part_$corner -cell_name gemv_part $out/gemv_part_$corner.lib
puts "views: $corner view of gemv_part in $out"
