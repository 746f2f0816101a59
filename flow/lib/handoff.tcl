# Hand-off views of a level

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)

# Load one corner only, so that no other corner's delays leak into its views
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [split [string trim $::env(HANDOFF_EXTRA_LIBS)]] {
    if {$lib ne ""} {
        read_liberty [string map [list _slow.lib _$corner.lib] $lib]
    }
}
read_db $::env(HANDOFF_DB)

# Read the functional constraints without port drivers
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the netlist, parasitics and abstract once, because the kit has one set of extraction rules
if {$corner eq "slow"} {
    write_spef $out/$level.spef
    write_verilog $out/$level.v
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff: $level $corner views in $out"
