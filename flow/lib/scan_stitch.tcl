# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_MAX)

# A level whose lower chain ports belong to hardened blocks starts further up
set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# Collect the scan flops, each with its position along the edge of the
# scan pins and its depth away from that edge
set edge [expr {[info exists ::env(SCAN_EDGE)] ? $::env(SCAN_EDGE) : "south"}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    south {lappend flops [list $inst $x $y]}
    north {lappend flops [list $inst $x [expr {-$y}]]}
    west {lappend flops [list $inst $y $x]}
    east {lappend flops [list $inst $y [expr {-$x}]]}
  }
}
set count [llength $flops]

# Follow a clock net up through buffers, inverters and clock gates to the
# net that the clock source drives
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Group the flops by clock where chains must keep to one domain, since a
# step from one clock to another in a chain has no timing bound
set groups [dict create]
set by_clock [expr {[info exists ::env(SCAN_BY_CLOCK)] && $::env(SCAN_BY_CLOCK)}]
foreach entry $flops {
  set root all
  if {$by_clock} {
    set root [clock_root [[[lindex $entry 0] findITerm CLK] getNet]]
  }
  dict lappend groups $root $entry
}

# Share the chains among the groups by size, at least one each, and order
# the groups along the edge so that each group's chains lie near their pins
set shares {}
dict for {root members} $groups {
  set mean 0.0
  foreach entry $members {
    set mean [expr {$mean + [lindex $entry 1]}]
  }
  lappend shares [list $root [llength $members] [expr {$mean / [llength $members]}]]
}
set shares [lsort -real -index 2 $shares]
if {[llength $shares] > $chains} {
  utl::error FLW 933 "scan: [llength $shares] clock domains for $chains chains"
}
set given 0
set plan {}
foreach share $shares {
  lassign $share root size
  set quota [expr {max(1, int(floor(double($size) * $chains / $count)))}]
  lappend plan [list $root $size $quota]
  incr given $quota
}
while {$given < $chains} {
  set best 0
  set best_length 0
  for {set index 0} {$index < [llength $plan]} {incr index} {
    lassign [lindex $plan $index] root size quota
    set group_length [expr {double($size) / $quota}]
    if {$group_length > $best_length} {
      set best $index
      set best_length $group_length
    }
  }
  lassign [lindex $plan $best] root size quota
  lset plan $best [list $root $size [expr {$quota + 1}]]
  incr given
}
while {$given > $chains} {
  set best -1
  set best_length 0
  for {set index 0} {$index < [llength $plan]} {incr index} {
    lassign [lindex $plan $index] root size quota
    if {$quota < 2} {
      continue
    }
    set group_length [expr {double($size) / ($quota - 1)}]
    if {$best < 0 || $group_length < $best_length} {
      set best $index
      set best_length $group_length
    }
  }
  lassign [lindex $plan $best] root size quota
  lset plan $best [list $root $size [expr {$quota - 1}]]
  incr given -1
}

set length 0
foreach group $plan {
  lassign $group root size quota
  set length [expr {max($length, ($size + $quota - 1) / $quota)}]
  if {$by_clock} {
    utl::info FLW 934 "scan: $size flops on $root in $quota chains"
  }
}
if {$length > $limit} {
  utl::error FLW 930 "scan: $count flops need chains of $length, over the limit of $limit"
}
utl::info FLW 931 "scan: $count flops in $chains chains of at most $length"

# Cut each group into one strip per chain across the edge of the scan pins,
# in the order of the pins, so that chain c lies nearest its pins. Each chain
# runs away from the edge in one half of its strip and comes back in the
# other, so that both of its ends lie near the edge.
set order {}
foreach group $plan {
  lassign $group root size quota
  set members_of_group [lsort -integer -index 1 [dict get $groups $root]]
  for {set strip_index 0} {$strip_index < $quota} {incr strip_index} {
    set strip [lrange $members_of_group [expr {$strip_index * $size / $quota}] [expr {($strip_index + 1) * $size / $quota - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set members [concat $up $down]

    # End on a flop whose output reaches no port, so that scan_out keeps a net of its own
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      set net [[[lindex $members $last 0] findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        break
      }
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    lappend order $members
  }
}

# Remove the tie that drove an output port in the RTL
proc release_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      set loaded 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Output net of a flop, created when QN drives nothing
proc flop_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan_out port through a buffer of its own
# The chain is stitched after the flow has buffered the ports, so without it
# the port hangs on the last flop's output net, which also feeds logic.
proc buffer_scan_out {block master port net} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$port"]
  set port_net [odb::dbNet_create $block "scan_out\[$port\]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net

  # Place it inside the core at the pin, for legalization to settle
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer cell for the scan_out ports, none unless the level asks for one
set out_buffer NULL
if {[info exists ::env(SCAN_OUT_BUFFER)] && $::env(SCAN_OUT_BUFFER) ne ""} {
  set out_buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 935 "scan: no cell $::env(SCAN_OUT_BUFFER) for the scan_out buffers"
  }
}

# Stitch each chain from scan_in[c] to scan_out[c]
source $::env(PROJECT_ROOT)/flow/lib/scan_map.tcl
set lengths {}
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lmap entry [lindex $order $chain] {lindex $entry 0}]
  set port [expr {$first + $chain}]
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_bterm connect $previous
  }
  foreach inst $members {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [flop_output_net $block $inst]
  }
  release_port_net $block "scan_out\[$port\]"
  if {$out_buffer eq "NULL"} {
    [$block findBTerm "scan_out\[$port\]"] connect $previous
  } else {
    buffer_scan_out $block $out_buffer $port $previous
  }
  lappend lengths [llength $members]
  lappend orders $members
}
write_scan_map $::env(SCAN_MAP) $::env(DESIGN_NAME) $first $orders
utl::info FLW 932 "scan: chain lengths $lengths, map in $::env(SCAN_MAP)"
