# Top outline and partition sites

# Read the partition size from its abstract
proc part_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO\s+gemv_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE for gemv_part in $lef"
  }
  return [list $width $height]
}

# Round up to a multiple of a grid step
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc top_outline {lef} {
  lassign [part_size $lef] part_w part_h

  # Partition origins sit on 1.728 um in x (sites and M1 to M7 tracks) and on two rows in y
  set grid_x 1.728
  set grid_y 0.54

  # Channels, east column and spine in um
  set edge_x 1.728
  set edge_y 1.62
  set middle 3.456
  set channel 10.368
  set column 29.376
  set spine 35.64

  # Snap the second column and the north row to the grid, and keep the routing channel exact
  set west_x $edge_x
  set east_x [expr {$west_x + [snap [expr {$part_w + $middle}] $grid_x]}]
  set south_y $edge_y
  set spine_lo [expr {$south_y + $part_h}]
  set north_y [snap [expr {$spine_lo + $spine}] $grid_y]
  set spine_hi $north_y
  set notch_x [expr {$east_x + $part_w + $channel}]
  set die_w [expr {$notch_x + $column}]
  set die_h [expr {$north_y + $part_h + $edge_y}]

  dict set out part_w $part_w
  dict set out part_h $part_h
  dict set out die_w $die_w
  dict set out die_h $die_h
  dict set out notch_x $notch_x
  dict set out spine_lo $spine_lo
  dict set out spine_hi $spine_hi
  dict set out column $column
  dict set out channel $channel
  dict set out middle $middle
  dict set out edge_x $edge_x
  dict set out edge_y $edge_y

  # Sites in name order: north pair R0 (pins down), south pair MX (pins up)
  dict set out sites [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0] \
    [list $west_x $south_y MX] \
    [list $east_x $south_y MX]]

  # Die and core: rectangle less the northeast notch, counterclockwise from the origin
  dict set out die [lmap value [list 0 0 $die_w 0 $die_w $spine_hi $notch_x $spine_hi $notch_x $die_h 0 $die_h] {format %.3f $value}]
  # Keep rows 0.864 um in x and two rows in y from every edge, so that cells clear the pins
  set in_x 0.864
  set in_y 0.54
  set right [expr {$die_w - $in_x}]
  set inner [expr {$notch_x - $in_x}]
  set shelf [expr {$spine_hi - $in_y}]
  set roof [expr {$die_h - $in_y}]
  dict set out core [lmap value [list $in_x $in_y $right $in_y $right $shelf $inner $shelf $inner $roof $in_x $roof] {format %.3f $value}]
  return $out
}

# Print one field for make: tclsh outline.tcl FIELD LEF
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv field lef
  set out [top_outline $lef]
  puts [dict get $out $field]
}
