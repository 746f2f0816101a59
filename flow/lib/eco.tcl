# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the cells that the flow bars, because load_design leaves that to each stage.
# Without it repair_design took a hold cell (HB1xp67) as a repeater, 218 ps on one net.
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires once and give them to both corners.
# The kit has one set of extraction rules, so the corners differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

# Repair slew and load on wires estimated from placement.
# The extracted wires would leave every net that a repair splits without parasitics,
# which hid 9 slew misses over 320 ps in the first ECO.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Repair hold on the extracted wires again, where placement estimates see no miss
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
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

# Route the touched nets globally, then take every signal wire off and route detail from the guides.
# Kept wires of untouched nets came out as half a million markers in the first detailed-route iteration.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result with fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
