# Scan chain order by clock leaf

source $::env(PROJECT_ROOT)/flow/lib/scan_map.tcl

# The SI pins, the buffers and the ports that a net reaches, directly or
# through buffers. Placement's repair puts repeaters on some scan links, so a
# link can pass through buffers anywhere along the chain, not only at its
# scan_in port.
proc reached_through_buffers {net} {
  set flops {}
  set buffers {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $buffers $ports]
}

# Trace one chain from its scan_in port, through any buffers on its links.
# Returns the net at the first flop's SI, the flops, and the buffers passed.
proc trace_chain {block port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set members {}
  set link_buffers {}
  while {$net ne "NULL" && [llength $members] < 100000} {
    lassign [reached_through_buffers $net] flops buffers
    if {[llength $flops] > 1} {
      utl::error FLW 944 "scan: chain $port forks after [llength $members] flops"
    }
    if {[llength $flops] == 0} {
      break
    }
    set next [lindex $flops 0]
    # Only the buffers on the way to the next flop belong to the link
    foreach buffer $buffers {
      lappend link_buffers $buffer
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $members] == 0} {
    return [list NULL {} {}]
  }
  return [list [[[lindex $members 0] findITerm SI] getNet] $members $link_buffers]
}

# True when a net reaches the chain's scan_out port, directly or through
# buffers such as its port buffer
proc reaches_scan_out {net port} {
  lassign [reached_through_buffers $net] flops buffers ports
  return [expr {"scan_out\[$port\]" in $ports}]
}

# Take off a buffer that the restitched chain left with no load
proc remove_unloaded_buffers {buffers} {
  set removed 0
  foreach buffer [lsort -unique $buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# Order the flops of a chain so that each leaf's flops follow one another.
# The leaves keep the order in which the chain first passes them, except that
# the leaves of the two end flops stay at the ends, near the scan pins.
proc order_by_leaf {members} {
  set count [llength $members]
  set first_leaf [[[lindex $members 0] findITerm CLK] getNet]
  set last_leaf [[[lindex $members end] findITerm CLK] getNet]
  set ranks [dict create]
  set sizes [dict create]
  set keyed {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    set leaf [[$inst findITerm CLK] getNet]
    set group [$leaf getName]
    if {$leaf eq $first_leaf && $leaf eq $last_leaf} {
      set group [expr {$index < $count / 2 ? "first" : "last"}]
    } elseif {$leaf eq $first_leaf} {
      set group first
    } elseif {$leaf eq $last_leaf} {
      set group last
    }
    dict incr ranks $group $index
    dict incr sizes $group
    lappend keyed [list $group $index $inst]
  }
  foreach group [dict keys $ranks] {
    set mean [expr {double([dict get $ranks $group]) / [dict get $sizes $group]}]
    dict set ranks $group [expr {$group eq "first" ? -1.0 : $group eq "last" ? double($count) : $mean}]
  }
  set sorted [lsort -command [list compare_keys $ranks] $keyed]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc compare_keys {ranks left right} {
  set rank_left [dict get $ranks [lindex $left 0]]
  set rank_right [dict get $ranks [lindex $right 0]]
  if {$rank_left != $rank_right} {
    return [expr {$rank_left < $rank_right ? -1 : 1}]
  }
  return [expr {[lindex $left 1] - [lindex $right 1]}]
}

proc link_length {members} {
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [[lindex $members $index] getLocation] x y
    lassign [[lindex $members $index-1] getLocation] previous_x previous_y
    incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
  }
  return $length
}

proc leaf_changes {members} {
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[[[lindex $members $index] findITerm CLK] getNet] ne [[[lindex $members $index-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# Restitch every chain of this level in leaf order and write the test map again
proc order_chains_by_leaf {} {
  set block [ord::get_db_block]
  set first [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
  set orders {}
  set before 0
  set after 0
  set length_before 0
  set length_after 0
  set removed 0
  for {set port $first} {$port < $first + $::env(SCAN_CHAINS)} {incr port} {
    lassign [trace_chain $block $port] entry members link_buffers
    if {[llength $members] < 2} {
      utl::error FLW 937 "scan: chain $port traced with [llength $members] flops"
    }
    # A chain that stops short of its port would be restitched in part and fork
    if {![reaches_scan_out [[[lindex $members end] findITerm QN] getNet] $port]} {
      utl::error FLW 945 "scan: chain $port traced to [llength $members] flops does not reach scan_out\[$port\]"
    }

    # Detach the chain's end and its scan-in pins.
    # A net that keeps the port's name after losing the port would be joined
    # to the port in the written netlist, so it is renamed.
    set out_buffer [$block findInst "scan_out_buffer_$port"]
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    if {$out_buffer ne "NULL"} {
      [$out_buffer findITerm A] disconnect
    } else {
      set old_net [$out_bterm getNet]
      $out_bterm disconnect
      if {[$old_net getName] eq [$out_bterm getName]} {
        $old_net rename "[[lindex $members end] getName]_scan_qn"
      }
    }
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }

    # End on a flop whose output reaches no port, so that scan_out keeps a net of its own
    set ordered [order_by_leaf $members]
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
      if {[llength [[[[lindex $ordered $last] findITerm QN] getNet] getBTerms]] == 0} {
        break
      }
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Stitch the new order
    set previous $entry
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {$out_buffer ne "NULL"} {
      [$out_buffer findITerm A] connect $previous
    } else {
      $out_bterm connect $previous
      $previous rename [$out_bterm getName]
    }
    incr removed [remove_unloaded_buffers $link_buffers]
    incr before [leaf_changes $members]
    incr after [leaf_changes $ordered]
    incr length_before [link_length $members]
    incr length_after [link_length $ordered]
    lappend orders $ordered
  }
  write_scan_map $::env(SCAN_MAP) $::env(DESIGN_NAME) $first $orders
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 936 [format "scan: chains ordered by clock leaf, %d leaf changes before and %d after, links of %.0f um before and %.0f um after" \
    $before $after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
  utl::info FLW 946 "scan: $removed link buffers left without a load were removed"
  utl::info FLW 938 "scan: test map in $::env(SCAN_MAP)"
}
