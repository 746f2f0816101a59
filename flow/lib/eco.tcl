# Routed-database ECO: one round
#
# Each round reads the eco variant's 6_1_fill.odb and its extraction, made as
# sign-off makes it, and judges slew, load and hold on the extracted wires. A round that finds
# nothing to mend writes ECO_STATUS as "clean" and leaves the database alone.
# Otherwise it mends what it found, routes only the nets whose pins changed or
# moved, writes the database over its input and ECO_STATUS as "changed", so
# that the next round extracts the split nets before they are judged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
set status_file $::env(ECO_STATUS)
file delete -force $status_file

# Bar the cells that the flow bars, because load_design leaves that to each stage.
# Without it repair_design took a hold cell (HB1xp67) as a repeater, 218 ps on one net.
set_dont_use $::env(DONT_USE_CELLS)

# Read the round's extraction (eco_extract.tcl, run just before in a session of
# its own) into both corners. The kit has one set of extraction rules, so the
# corners differ only in their cells.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The misses on the extracted wires
proc eco_misses {} {
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 975 "eco: round $::round finds $slew slew and $load load misses, worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  report_check_types -max_slew -max_capacitance -violators
  return [expr {$slew > 0 || $load > 0 || ($::round == 1 && $setup < 0) || $hold < 0}]
}
set misses [eco_misses]
# Record every cell's place and every net's pins before the edits
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before_places [placement_state $block]
set before_nets [net_state $block]
global_route -start_incremental

# Drive every output port that meets logic through a buffer at its pin
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name eco_port_[incr buffered]
  set buffer [odb::dbInst_create $block $port_buffer $name]

  # Keep the port's name on the port's net, because a netlist joins an inner net of that name to the port
  set port_name [$net getName]
  $net rename ${name}_in
  set port_net [odb::dbNet_create $block $port_name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 974 "eco: [$bterm getName] buffered by $name"
}
utl::info FLW 970 "eco: $buffered output ports buffered at their pins"
global_connect

# Buffer clock sinks far from their leaf driver, so that each sees a sharp edge
set far [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} {
      continue
    }
    set sink [[$iterm getInst] getName]/CLK
    set name eco_clock_[incr clock_buffers]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $sink] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
  }
}
utl::info FLW 971 "eco: $clock_buffers clock sinks given a buffer of their own"

# Stop here when the extracted wires show nothing to mend
set edits [expr {$buffered + $clock_buffers}]
if {!$misses && $edits == 0} {
  utl::info FLW 976 "eco: round $round leaves the database as it is"
  set status [open $status_file w]
  puts $status clean
  close $status
  exit
}

# Repair slew and load on the nets that miss on the extracted wires, one net at a time.
# repair_design on the whole top would take every net that the estimate reads over the margin;
# this keeps the rest. The repair itself plans on placement estimates, which read these
# nets' slew up to 1.58 times lower than extraction, hence the margin.
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/6_0_eco_round${round}_misses.rpt
set missing_nets {}
set report [open $::env(RESULTS_DIR)/6_0_eco_round${round}_misses.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend missing_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
}
close $report
set missing_nets [lsort -unique $missing_nets]
utl::info FLW 977 "eco: [llength $missing_nets] nets miss slew or load: $missing_nets"
estimate_parasitics -placement
foreach name $missing_nets {
  rsz::repair_net_cmd [get_nets $name] 0 $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
}

# Repair setup and hold on the extracted wires, where placement estimates see no miss.
# This session reads the flow's constraints with every corner loaded. On the top's worst setup
# path (res_ready to a clock gate) it read +3.4 ps where sign-off read -16.1 and flat timing
# across both levels -30.5, hence the setup margin.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# Setup is repaired in the first round only: in a second round on the top, repair_timing -setup
# stopped with signal 11 after RSZ-0075 (makeBufferedNet failed).
if {$round == 1} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp

  # Give a clock gate whose enable still misses the margin a later edge, by clock buffers ahead of its CLK.
  # The gate's own registers then launch and capture later too, which the top's result buffer affords:
  # its gated registers launched with 196 ps to spare and their outputs had little hold.
  set skewed {}
  set paths {}
  if {$::env(ECO_SKEW_STAGES) > 0} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
  } else {
    utl::info FLW 983 "eco: no clock gate is skewed at this level"
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set gate [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin lib_pin_name] ne "ENA" || [lsearch -exact $skewed $gate] >= 0} {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set clock_driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_driver [[$iterm getInst] getName]
      }
    }
    if {[string match eco_skew_* $clock_driver]} {
      continue
    }
    lappend skewed $gate
    lassign [$clock_pin getAvgXY] found x y
    for {set stage 1} {$stage <= $::env(ECO_SKEW_STAGES)} {incr stage} {
      set name eco_skew_[llength $skewed]_$stage
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      [$clock_pin getNet] setSigType CLOCK
    }
    utl::info FLW 982 "eco: clock gate $gate given $::env(ECO_SKEW_STAGES) clock buffers ahead of CLK, its enable at [format %.1f [get_property $path slack]] ps"
  }
}
# Repair hold on the scan links last, so that their buffers go on the scan-in side alone.
# Functional and port paths take a margin of their own: on the top, the reroute of the
# neighbouring nets after each round moved a repaired endpoint's hold slack by up to
# 12.5 ps (u_result_buffer.spare_data[240]/D, from at least +5.0 ps to -7.5 ps, as one of
# its data nets lost 6 fF), so a 5 ps margin left a new miss after every round.
set scan_pins [get_pins -quiet -hierarchical */SI]
set_false_path -hold -to $scan_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_FUNC)
unset_path_exceptions -hold -to $scan_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the new and resized cells only
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [lindex [dict get $before_places $name] 2] eq [[$inst getMaster] getName]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_cells $inst
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 972 "eco: [llength $new_cells] new or resized cells"

# Count the nets whose pins changed or moved
set after_nets [net_state $block]
set touched [dict create]
dict for {name pins} $after_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 973 "eco: [dict size $touched] nets touched"

# Route the touched nets globally, take off only their wires, and route detail.
# Every other net keeps its wires, so that its parasitics stay as they were.
global_route -end_incremental

# Nets of the cells within reach of a new cell, whose pins may need new access
proc neighbour_nets {block cells reach} {
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc take_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Take the wires off the touched nets, and off the nets of every cell within ECO_NEIGHBOUR_REACH um
# of a new one. A new cell beside a kept one can leave the kept cell's pin with no access to
# its old wire, and detailed routing then stops with DRT-1231 once it rips that wire up.
# The reach is kept short, because every net rerouted here can change its delay. With a reach
# of 10 um, the top's rounds rerouted 4,485 to 10,191 nets for 26 to 124 new cells, and the
# reroute moved repaired hold endpoints by up to 25 ps, so that each round left new misses
# (run rel_660f6d1).
# A net whose pins the edits reconnected has already lost its wires in the database.
set taken 0
dict for {name one} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * $dbu)}]
set neighbours [neighbour_nets $block $new_cells $reach]
take_wires $neighbours
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
utl::info FLW 978 "eco: [dict size $touched] touched nets to route ($taken of them had wires left to take off), [dict size $neighbours] nets of neighbouring cells rerouted, $kept nets keep their wires"

# The last pin that a stopped detailed route named as having no access point, read from the route's log
proc pin_without_access {log} {
  set pin ""
  set file [open $log]
  while {[gets $file line] >= 0} {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $file
  return $pin
}

# Detailed route. When it stops on a pin without access (DRT-1231), take the wires off the nets
# of that pin's cell and of the cells within the reach of it, and route again. After
# ECO_ACCESS_RETRIES such stops, take the wires off the nets of every cell within 20 um of a
# new cell, as a last resort that reroutes many nets.
set started [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_round${round}_drc.rpt -verbose 1]
set route_log $::env(RESULTS_DIR)/6_0_eco_round${round}_route.txt
set stops 0
while 1 {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} error]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $error]} {
    error $error
  }
  incr stops
  if {$stops > $::env(ECO_ACCESS_RETRIES)} {
    set neighbours [neighbour_nets $block $new_cells [expr {20 * $dbu}]]
    take_wires $neighbours
    utl::warn FLW 981 "eco: detailed route stopped $stops times on a pin without access, so [dict size $neighbours] nets within 20 um of the new cells are routed again"
    detailed_route {*}$route_args
    break
  }
  set pin [pin_without_access $route_log]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    utl::error FLW 984 "eco: detailed route stopped with DRT-1231, and its log $route_log names no cell of this block (pin '$pin')"
  }
  set nets [neighbour_nets $block [list $inst] $reach]
  take_wires $nets
  utl::warn FLW 985 "eco: detailed route stopped on pin $pin without access, so the [dict size $nets] nets within reach of its cell are routed again"
}
utl::info FLW 979 "eco: detailed route of round $round took [expr {([clock seconds] - $started) / 60.0}] minutes"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database over the round's input, before any extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set status [open $status_file w]
puts $status changed
close $status
