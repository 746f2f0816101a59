# Block summary

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
set db_file [file tail $::env(FLOW_DB)]
set sdc_file [expr {$stage eq "synth" ? "1_synth.sdc" : "2_floorplan.sdc"}]
load_design $db_file $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "== $::env(DESIGN_NAME) after $stage ($db_file)"

# Count cells by kind and Vt
set counts [dict create cells 0 macros 0 flops 0 scan 0 gates 0 buffers 0 taps 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set cells [dict get $counts cells]
puts [format "cells %d (flops %d, scan flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
  $cells [dict get $counts flops] [dict get $counts scan] [dict get $counts gates] \
  [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
puts [format "area: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Vt share: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts L] / max($cells, 1)}] \
  [expr {100.0 * [dict get $counts R] / max($cells, 1)}] \
  [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]

# Utilization over the core
set core [$block getCoreArea]
if {[$core dx] > 0} {
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "core %.2f x %.2f um, utilization %.1f%% (cells and macros over the core)" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Timing at the slow corner
if {$stage ne "synth"} {
  estimate_parasitics -placement
}
puts [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst paths with their depth
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set points [get_property $path points]
  set depth 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts [format "  %7.1f ps  depth %2d  %s -> %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
