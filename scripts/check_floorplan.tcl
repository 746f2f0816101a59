# Floorplan and scan check

read_db $::env(FLOW_DB)
source $::env(CHECK_EXPECT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
set legal [regexp {^(3_5|3_place|[4-6]_)} [file tail $::env(FLOW_DB)]]
puts "== floorplan check of [$block getName] ([file tail $::env(FLOW_DB)])"

proc verdict {ok text} {
  upvar misses misses
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "MISS: $text"
    incr misses
  }
}

proc microns {value} {
  upvar dbu dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Read the flow settings of the level
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Routing layers
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict [expr {$max_layer eq $expect(max_routing_layer)}] \
  "MAX_ROUTING_LAYER is $max_layer, expected $expect(max_routing_layer)"

# Utilization of cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
lassign $expect(utilization) low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%%, expected %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Macros: count, orientation by half, keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $expect(macro_master)} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == $expect(macro_count)}] \
  "[llength $macros] $expect(macro_master) macros, expected $expect(macro_count)"
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($expect(halo) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[info exists expect(west_orient)]} {
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
  } else {
    set side [expr {([$box yMin] + [$box yMax]) / 2 < $centre_y ? "south" : "north"}]
  }
  set wanted $expect(${side}_orient)
  verdict [expr {[$macro getOrient] eq $wanted}] "$name on the $side side is [$macro getOrient], expected $wanted"

  # Repair buffers sit where global placement left them until legalization
  if {!$legal} {
    puts "note: $name keep-out is judged after detailed placement"
    continue
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$keep_out xMax] && [$keep_out xMin] < [$cell xMax] &&
        [$cell yMin] < [$keep_out yMax] && [$keep_out yMin] < [$cell yMax]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out of $expect(halo) um holds $intruders cells"
}

# Die outline and its named edges
# An edge on the bounding box is named by its side. On a die less one
# corner, the inner vertical edge is notch_west and the inner horizontal one
# notch_south.
set outline {}
if {![catch {$block getDieAreaPolygon} polygon]} {
  set points [$polygon getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
  }
  if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
}
if {[llength $outline] < 4} {
  set outline [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
}
if {[info exists expect(die_vertices)]} {
  verdict [expr {[llength $outline] == $expect(die_vertices)}] \
    "die outline has [llength $outline] vertices, expected $expect(die_vertices)"
}
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
  lassign $start x1 y1
  lassign $end x2 y2
  if {$x1 == $x2} {
    set name [expr {$x1 == [$die xMin] ? "west" : ($x1 == [$die xMax] ? "east" : "notch_west")}]
    lappend edges [list $name $x1 [expr {min($y1, $y2)}] $x1 [expr {max($y1, $y2)}]]
  } else {
    set name [expr {$y1 == [$die yMin] ? "south" : ($y1 == [$die yMax] ? "north" : "notch_south")}]
    lappend edges [list $name [expr {min($x1, $x2)}] $y1 [expr {max($x1, $x2)}] $y1]
  }
}

# Edge that a pin box touches
proc pin_edge {box} {
  upvar edges edges
  foreach edge $edges {
    lassign $edge name x1 y1 x2 y2
    if {$x1 == $x2} {
      set touches [expr {([$box xMin] == $x1 || [$box xMax] == $x1) && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
    } else {
      set touches [expr {([$box yMin] == $y1 || [$box yMax] == $y1) && [$box xMin] >= $x1 && [$box xMax] <= $x2}]
    }
    if {$touches} {
      return $name
    }
  }
  return none
}

# Pins on their edges and on the allowed layers
if {[info exists expect(pin_edge)]} {
  set expect(pin_edges) [list * $expect(pin_edge)]
}
set off_edge {}
set off_layer {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set wanted {}
  foreach {pattern allowed} $expect(pin_edges) {
    if {[string match $pattern [$bterm getName]]} {
      set wanted $allowed
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[pin_edge $box] ni $wanted} {
        lappend off_edge "[$bterm getName] ([pin_edge $box], expected $wanted)"
      }
      if {[[$box getTechLayer] getName] ni $expect(pin_layers)} {
        lappend off_layer [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $off_edge] == 0}] \
  "[expr {$pins - [llength $off_edge]}] of $pins pins on their edges [lrange $off_edge 0 4]"
verdict [expr {[llength $off_layer] == 0}] \
  "pins on $expect(pin_layers) only [lrange $off_layer 0 4]"

# Channels between macros that face each other
# A vertical gap inside the spine range is the spine, a placement region,
# and is held to that range instead.
if {[info exists expect(max_channel)]} {
  set limit [expr {round($expect(max_channel) * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
      if {[string compare [$macro getName] [$other getName]] >= 0} {
        continue
      }
      set other_box [$other getBBox]
      set x_overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
      set y_overlap [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
      set pair "[$macro getName] and [$other getName]"
      if {$y_overlap && !$x_overlap} {
        set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        verdict [expr {$gap <= $limit}] "channel of [microns $gap] um between $pair"
      } elseif {$x_overlap && !$y_overlap} {
        set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {[info exists expect(spine_height)] && $gap > $limit} {
          lassign $expect(spine_height) low high
          verdict [expr {$gap >= $low * $dbu && $gap <= $high * $dbu}] \
            "spine of [microns $gap] um between $pair, expected $low to $high um"
        } else {
          verdict [expr {$gap <= $limit}] "channel of [microns $gap] um between $pair"
        }
      }
    }

    # Gap to the nearest die edge on each side that no macro faces
    foreach edge $edges {
      lassign $edge name x1 y1 x2 y2
      if {$x1 == $x2 && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        set gap [expr {$x1 >= [$box xMax] ? $x1 - [$box xMax] : [$box xMin] - $x1}]
      } elseif {$y1 == $y2 && [$box xMin] < $x2 && $x1 < [$box xMax]} {
        set gap [expr {$y1 >= [$box yMax] ? $y1 - [$box yMax] : [$box yMin] - $y1}]
      } else {
        continue
      }
      if {$gap >= 0 && $gap <= $limit} {
        puts "ok: [$macro getName] lies [microns $gap] um from the $name edge"
      }
    }
  }
}

# Supply pins on the top layer of the level
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set wanted [expr {[info exists expect(supply_layer)] ? $expect(supply_layer) : $expect(max_routing_layer)}]
  verdict [expr {$layers eq $wanted}] "supply pin [$bterm getName] on $layers, expected $wanted"
}

# Loads of a net, seen through buffers
# A hardened block's scan_in[k] counts as a load and leads on to its own
# scan_out[k]
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst [$inst findITerm QN]]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list $inst [$inst findITerm "scan_out\[$index\]"]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Scan chains traced from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set blocks {}
  set broken ""
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan inputs on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] inst output
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
    } else {
      lappend members $inst
    }
    if {[llength $members] + [llength $blocks] > $scan_flops + [llength $macros]} {
      set broken "loop"
      break
    }
    set net [$output getNet]
  }
  if {$net eq "NULL"} {
    set broken "open output"
  }
  if {$broken ne ""} {
    verdict 0 "chain $chain broken after [llength $members] flops: $broken"
    continue
  }

  # A chain of a hardened block is judged by that block's own check
  if {[llength $members] == 0 && [llength $blocks] > 0} {
    puts "ok: chain $chain runs through $blocks"
    continue
  }
  incr chains
  incr traced [llength $members]
  set first_y [[[lindex $members 0] getBBox] yMin]
  set last_y [[[lindex $members end] getBBox] yMin]
  set near_edge 1
  if {[info exists expect(scan_end_depth)]} {
    set depth_limit [expr {[$core yMin] + $expect(scan_end_depth) * [$core dy]}]
    set near_edge [expr {$first_y <= $depth_limit && $last_y <= $depth_limit}]
  }
  verdict [expr {[llength $members] > 0 && [llength $members] <= $expect(scan_max) && $near_edge}] \
    "chain $chain: [llength $members] flops, ends at [microns $first_y] and [microns $last_y] um"
}
verdict [expr {$chains == $expect(scan_chains)}] "$chains scan chains of own flops, expected $expect(scan_chains)"
verdict [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on a chain"

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
