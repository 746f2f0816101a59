# gemv_part macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the four banks and order them by the index in their names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 910 "no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} {
  utl::error FLW 911 "expected banks 0 to 3, found [llength $banks] macros"
}
foreach entry $banks expected {0 1 2 3} {
  if {[lindex $entry 0] != $expected} {
    utl::error FLW 912 "bank indices are [lsearch -all -inline -index 0 $banks *], not 0 to 3"
  }
}

# Stack two banks against each side of the north edge.
# The bottoms sit on multiples of the M4 pitch (0.048 um) so that every
# pin lies on a track, and 42 um is itself a multiple of that pitch.
set track [expr {round(0.048 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set macro_width [[[lindex $banks 0 1] getMaster] getWidth]
set macro_height [[[lindex $banks 0 1] getMaster] getHeight]
set top_y [expr {(([$core yMax] - $macro_height) / $track) * $track}]
set west_x [$core xMin]
set east_x [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $macro_width) / $site) * $site}]

# Leave 0.48 um (ten M4 tracks) between the banks of a stack.
# The lowest pin of the upper bank (rd_out[0]) lies 48 nm above its edge, and
# with the banks abutting, detailed routing could not reach it without
# breaking the spacing to the lower bank's obstruction.
set gap [expr {10 * $track}]
set lower_y [expr {$top_y - $macro_height - $gap}]

# West stack mirrored so that both stacks face their pins to the centre
set plan [list \
  0 $west_x $top_y MY \
  1 $west_x $lower_y MY \
  2 $east_x $top_y R0 \
  3 $east_x $lower_y R0]

# Place and fix each bank
foreach {index x y orient} $plan {
  set inst [lindex $banks $index 1]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 913 [format "bank %d %s at (%.3f, %.3f) %s" $index [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# Keep cells out of a ring around each bank, so that its pins have room for
# their escape wires and hold buffers
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
