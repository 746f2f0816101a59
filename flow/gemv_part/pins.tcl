# gemv_part pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Expand bus names into bit names, lowest bit first
proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "${bus}\[$i\]"
  }
  return $names
}

# Centre group, west to east in the order of the data flow
set centre [concat \
  psum_valid [bits psum_data 0 63] psum_credit \
  wt_valid wt_credit cfg_start [bits cfg_words 0 10] [bits cfg_span 0 8] \
  rst_n test_mode clk scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend centre "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [concat $centre \
  act_valid [bits act_addr 0 9] [bits act_data 0 63] \
  bist_start bist_done [bits bist_fail 0 3] [bits bist_addr 0 31]]

# Every pin sits on the south edge on an M5 track.
# The centre group is packed at three tracks a pin, and each weight slice
# is spread over its lane group's quarter of the edge as far as the centre
# group leaves room.
set track 0.048
set track_offset 0.012
set centre_pitch [expr {3 * $track}]
set slice_pitch [expr {5 * $track}]
set gap 1.0
set centre_width [expr {[llength $centre] * $centre_pitch}]
set centre_lo [expr {($die_width - $centre_width) / 2}]
set centre_hi [expr {$centre_lo + $centre_width}]

set segments [list [list $centre_lo $centre_pitch $centre]]
for {set group 0} {$group < 4} {incr group} {
  set slice [bits wt_data [expr {40 * $group}] [expr {40 * $group + 39}]]
  set slice_width [expr {[llength $slice] * $slice_pitch}]
  set lo [expr {$die_width * (2 * $group + 1) / 8.0 - $slice_width / 2}]
  if {$group == 1} {
    set lo [expr {min($lo, $centre_lo - $gap - $slice_width)}]
  } elseif {$group == 2} {
    set lo [expr {max($lo, $centre_hi + $gap)}]
  }
  lappend segments [list $lo $slice_pitch $slice]
}

# Place each segment on tracks
set placed 0
foreach segment $segments {
  lassign $segment lo pitch names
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
utl::info FLW 922 [format "pin plan: %d pins on the south edge, centre group %.1f to %.1f um" \
  $placed $centre_lo $centre_hi]
