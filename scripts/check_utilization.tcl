# Partition utilization

set target [expr {[info exists ::env(UTIL_TARGET_PCT)] ? $::env(UTIL_TARGET_PCT) : 52}]
set limit [expr {[info exists ::env(UTIL_MAX_PCT)] ? $::env(UTIL_MAX_PCT) : ""}]
source scripts/read_layout.tcl
puts "== utilization of [$block getName] ([file tail $database])"

# Sum cell and macro areas, without taps, fill and decap
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0} {
  puts "CHECK ERROR: empty core or no cells in [file tail $database]"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core     %10.1f um2" $core_area]
puts [format "cells    %10.1f um2 (%d)" $cell_area $cells]
puts [format "macros   %10.1f um2 (%d)" $macro_area $macros]
puts [format "utilization %.1f%%, start target %s%%" $utilization $target]

if {$limit eq ""} {
  puts "CHECK PASS utilization: reported, no maximum given"
} elseif {$utilization > $limit} {
  puts [format "MISS: utilization %.1f%% over the maximum of %s%%" $utilization $limit]
  puts "CHECK FAIL utilization"
  exit 1
} else {
  puts [format "CHECK PASS utilization: %.1f%% within %s%%" $utilization $limit]
}
