# Top clock tree balancing

# Read the partition's own tree depth from a view, as the middle of its
# shortest and longest clock tree path for a rising edge
proc part_tree_depth {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set depth {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 950 "clock: no ${kind}_clock_tree_path in $lib"
    }
    lappend depth $value
  }
  return [expr {([lindex $depth 0] + [lindex $depth 1]) / 2.0}]
}

# Mean rising arrival at a pin, in ps, at one corner
proc pin_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {[sta::time_sta_ui [dict get $corners $corner]]}]
    }
  }
  utl::error FLW 951 "clock: no clock arrival at $pin in corner $corner"
}

# Print the arrivals of both trees and the partitions' registers
proc report_arrivals {parts depths} {
  set offsets {}
  foreach corner {slow fast} {
    set core [mean_clock_arrival clk $corner]
    set axi [mean_clock_arrival aclk $corner]
    set line [format "clock: %s clk %.1f aclk %.1f ps" $corner $core $axi]
    foreach part $parts {
      set inside [expr {[pin_arrival $part/clk $corner] + [dict get $depths $corner]}]
      append line [format ", %s %.1f" $part $inside]
      dict set offsets $corner $part [expr {$core - $inside}]
    }
    dict set offsets $corner aclk [expr {$core - $axi}]
    utl::info FLW 952 $line
  }
  return $offsets
}

# Delay a set of clock sinks by one buffer, placed at the first pin
proc delay_pins {pins name} {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $pins] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

# Buffer a clock mux output right at the mux, and return the new net.
# The tree's first buffers and the partition branch load it too heavily for
# an AO21 (138 ps of slew at SS).
proc buffer_clock_source {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [driver_of_net [$block findNet $net_name]]
  lassign [[$mux findITerm Y] getAvgXY] found x y
  set loads [lmap pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {get_full_name $pin}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${net_name}_source -net_name ${net_name}_source_net
  set buffer [driver_of [lindex $loads 0]]
  return [[[$buffer findITerm Y] getNet] getName]
}

# Take the partitions off the clock before the tree is built.
# The tree builder balances the registers against the partitions' own depth
# and, with the pins on a macro tree of its own, that put the top's registers
# near 650 ps at SS. The pins get an early branch after the tree instead.
proc detach_part_clocks {} {
  set ::part_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gemv_part"} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend ::part_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
  utl::info FLW 955 "clock: [llength $::part_clocks] partitions taken off the clock for the tree"
}

# Instance that drives a net, or the net of a pin
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 957 "clock: no driver on [$net getName]"
}

proc driver_of {pin} {
  return [driver_of_net [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
}

# Drive each partition pin from the clock source by its own chain of
# buffers, one every 60 um at most, with one buffer at the source for all
set ::branch_cell BUFx12f_ASAP7_75t_L
proc attach_part_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {60 * $dbu}]
  foreach entry $::part_clocks {
    lassign $entry inst net_name
    [$inst findITerm clk] connect [$block findNet $net_name]
  }
  estimate_parasitics -placement

  set heads {}
  foreach entry $::part_clocks {
    lassign $entry inst net_name
    set net [$block findNet $::clock_source($net_name)]
    set pin [$inst findITerm clk]
    set source_x 0
    set source_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found source_x source_y
      }
    }
    lassign [$pin getAvgXY] found x y
    set load [$inst getName]/clk
    set name [$inst getName]_clock
    set index 0
    while {1} {
      insert_buffer -buffer_cell $::branch_cell -load_pins [get_pins $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_[incr index] -net_name ${name}_net_$index
      set buffer [driver_of $load]
      set load [$buffer getName]/A
      set distance [expr {hypot($source_x - $x, $source_y - $y)}]
      if {$distance <= $span} {
        break
      }
      set x [expr {round($x + ($source_x - $x) * $span / $distance)}]
      set y [expr {round($y + ($source_y - $y) * $span / $distance)}]
    }
    lappend heads $load
    utl::info FLW 956 "clock: $name branch of $index buffers"
  }
  set x $source_x
  set y $source_y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $heads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name part_clock_root -net_name part_clock_root_net
  set ::part_root [[driver_of [lindex $heads 0]] getName]
}

# Strengthen both clock sources ahead of the tree.
# Each clock port enters through a gemv_clock_mux, which synthesis maps to an
# AO21x1. Left as it is, the mux alone took 350 ps at SS with a 240 ps slew,
# and the port's own driver reached it over 130 um. Put no buffer on the mux
# output, because the tree builder skips a net that a buffer already drives.
proc strengthen_clock_sources {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stronger [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
  foreach {port net_name} {clk core_clk aclk axi_clk} {
    set mux [driver_of_net [$block findNet $net_name]]
    $mux swapMaster $stronger

    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set loads [lmap pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {get_full_name $pin}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${port}_port -net_name ${port}_port_net
    utl::info FLW 958 "clock: $port buffered at its pin, [$mux getName] sized up"
  }
}

# Split every clock gate with more than limit registers into copies that
# each drive one band of them, sorted by height.
# One gate drives 256 result buffer registers over 140 um, and its subtree put
# the gate 300 ps ahead of the registers, which left res_ready to its enable
# 93 ps short at SS.
proc split_clock_gates {limit} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} {
      continue
    }
    set copies [expr {($count + $limit - 1) / $limit}]
    set sinks [lsort -integer -index 2 $sinks]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set band [lrange $sinks [expr {$copy * $count / $copies}] [expr {($copy + 1) * $count / $copies - 1}]]
      set gate $inst
      if {$copy > 0} {
        set gate [odb::dbInst_create $block $master [$inst getName]_split_$copy]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_split_$copy]
        [$gate findITerm GCLK] connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach entry $band {
        lassign $entry iterm x y
        if {$copy > 0} {
          $iterm disconnect
          $iterm connect $net
        }
        incr sum_x $x
        incr sum_y $y
      }

      # Place every copy, the original too, in the middle of its own band
      $gate setLocation [expr {$sum_x / [llength $band]}] [expr {$sum_y / [llength $band]}]
      $gate setPlacementStatus PLACED
    }
    utl::info FLW 959 "clock: [$inst getName] split into $copies gates of $count registers"
  }
  global_connect
}

source $::env(PROJECT_ROOT)/flow/lib/scan_order.tcl
source $::env(PROJECT_ROOT)/flow/lib/hold.tcl

if {![info exists ::part_clocks]} {
  strengthen_clock_sources
  split_clock_gates 64
  detach_part_clocks
  return
}
foreach net_name {core_clk axi_clk} {
  set ::clock_source($net_name) $net_name
}
foreach entry $::part_clocks {
  lassign $entry inst net_name
  set ::clock_source($net_name) $net_name
}
attach_part_clocks
foreach net_name [array names ::clock_source] {
  set ::clock_source($net_name) [buffer_clock_source $net_name]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set parts [lsort [lmap cell [get_cells -filter "ref_name == gemv_part" *] {get_full_name $cell}]]
dict set depths slow [part_tree_depth $::env(PART_VIEWS)/gemv_part_slow.lib]
dict set depths fast [part_tree_depth $::env(PART_VIEWS)/gemv_part_fast.lib]
utl::info FLW 953 [format "clock: partition tree depth %.1f ps slow, %.1f ps fast" [dict get $depths slow] [dict get $depths fast]]

# Delay the partition pins that arrive early for their own depth, or the
# register tree where the partitions arrive late
set ::clock_delay_cell BUFx4_ASAP7_75t_L
set source_net $::clock_source([lindex $::part_clocks 0 1])
set step 0
for {set round 0} {$round < 16} {incr round} {
  set offsets [report_arrivals $parts $depths]
  set early {}
  set late {}
  foreach part $parts {
    set offset [dict get $offsets slow $part]
    if {$offset > 12.0} {
      lappend early $part
    } elseif {$offset < -12.0} {
      lappend late $part
    }
  }
  if {[llength $early]} {
    foreach part $early {
      delay_pins [list $part/clk] clock_delay_[incr step]
    }
  } elseif {[llength $late]} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $source_net] -filter "direction == input"] {
      if {[get_full_name $pin] ne "$::part_root/A"} {
        lappend loads [get_full_name $pin]
      }
    }
    delay_pins $loads clock_delay_[incr step]
  } else {
    break
  }
  estimate_parasitics -placement
}

# Delay the whole aclk tree until its mean arrival matches clk's.
# Paths between the two clocks carry only 20 ps of skew in their uncertainty.
for {set round 0} {$round < 24} {incr round} {
  set offsets [report_arrivals $parts $depths]
  if {[dict get $offsets slow aclk] < 10.0 || [dict get $offsets fast aclk] < 6.0} {
    break
  }
  set loads [lmap pin [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] {get_full_name $pin}]
  delay_pins $loads clock_delay_[incr step]
  estimate_parasitics -placement
}
set offsets [report_arrivals $parts $depths]
utl::info FLW 954 "clock: $step delay buffers added"

# Order the chains by leaf now that the tree is balanced
order_chains_by_leaf

# Time the balanced tree against the committed constraints, then repair both corners
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
