# gemv_part pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Bits of a bus as the netlist has them, lowest bit first
proc bus {block name} {
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend indices $index
    }
  }
  if {![llength $indices]} {
    utl::error FLW 923 "pin plan: the netlist has no bus $name"
  }
  set names {}
  foreach index [lsort -integer $indices] {
    lappend names "$name\[$index\]"
  }
  return $names
}

# Centre pins, west to east in the order of the data flow.
# They are split in two around the middle of the edge, so that a middle lane
# group's weight slice can sit right under its group.
set centre_west [concat \
  psum_valid [bus $block psum_data] psum_credit \
  wt_valid wt_credit cfg_start [bus $block cfg_words] [bus $block cfg_span] \
  rst_n test_mode clk scan_en]
foreach scan_in [bus $block scan_in] scan_out [bus $block scan_out] {
  lappend centre_west $scan_in $scan_out
}
set centre_east [concat \
  act_valid [bus $block act_addr] [bus $block act_data] \
  bist_start bist_done [bus $block bist_fail] [bus $block bist_addr]]

# Every pin sits on the south edge on an M5 track.
# The centre pins are packed at three tracks a pin, and each weight slice of
# 40 bits is spread at five tracks over its lane group's share of the edge.
set track 0.048
set track_offset 0.012
set centre_pitch [expr {3 * $track}]
set slice_pitch [expr {5 * $track}]
set gap 1.0
set weights [bus $block wt_data]
set groups [expr {[llength $weights] / 40}]
set slice_width [expr {40 * $slice_pitch}]

# Order the segments along the edge, each with the x it would like to start at
set segments {}
set middle [expr {$die_width / 2}]
set west_width [expr {[llength $centre_west] * $centre_pitch}]
set east_width [expr {[llength $centre_east] * $centre_pitch}]
for {set group 0} {$group < $groups} {incr group} {
  set centre_x [expr {$die_width * (2 * $group + 1) / (2.0 * $groups)}]
  set slice [lrange $weights [expr {40 * $group}] [expr {40 * $group + 39}]]
  if {2 * $group + 1 == $groups} {
    set slice_lo [expr {$centre_x - $slice_width / 2}]
    lappend segments [list [expr {$slice_lo - $gap - $west_width}] $centre_pitch $centre_west]
    lappend segments [list $slice_lo $slice_pitch $slice]
    lappend segments [list [expr {$slice_lo + $slice_width + $gap}] $centre_pitch $centre_east]
    continue
  }
  if {2 * $group == $groups} {
    lappend segments [list [expr {$middle - $west_width}] $centre_pitch $centre_west]
    lappend segments [list $middle $centre_pitch $centre_east]
  }
  lappend segments [list [expr {$centre_x - $slice_width / 2}] $slice_pitch $slice]
}

# Place each segment on tracks, pushed east of the one before where they meet
set placed 0
set x_end 0.0
foreach segment $segments {
  lassign $segment lo pitch names
  set lo [expr {max($lo, $x_end + $gap)}]
  set x [expr {$track_offset + ceil(($lo - $track_offset) / $track) * $track}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 920 "pin plan names $name, which the netlist does not have"
    }
    place_pin -pin_name $name -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr placed
  }
  set x_end $x
  utl::info FLW 924 [format "pin plan: %s to %s from %.1f um" [lindex $names 0] [lindex $names end] $lo]
}
if {$x_end > $die_width - $gap} {
  utl::error FLW 925 [format "pin plan ends at %.1f um, beyond the die width of %.1f um" $x_end $die_width]
}

# Every signal pin must be in the plan
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
}
if {$placed != $signal_pins} {
  utl::error FLW 921 "pin plan places $placed of $signal_pins pins"
}
utl::info FLW 922 [format "pin plan: %d pins on the south edge for %d lane groups" $placed $groups]
