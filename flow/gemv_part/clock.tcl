# gemv_part clock tree hooks

# Take the banks off the clock before the tree is built
# The tree builder would give them a macro tree of their own, clocked well
# before the registers that feed and sample them.
proc detach_bank_clocks {} {
  set block [ord::get_db_block]
  set ::bank_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend ::bank_clocks $inst
    $pin disconnect
  }
  utl::info FLW 940 "clock: [llength $::bank_clocks] banks taken off the clock for the tree"
}

# Hang each bank on the clock net of the register nearest its clock pin
proc attach_bank_clocks {} {
  set block [ord::get_db_block]
  foreach bank $::bank_clocks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set net [[$best findITerm CLK] getNet]
    $pin connect $net
    utl::info FLW 941 "clock: [$bank getName] on [$net getName], beside [$best getName]"
  }
}

# Time the built tree against the committed constraints, then repair
proc repair_after_tree {} {
  attach_bank_clocks
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

if {[info exists ::bank_clocks]} {
  repair_after_tree
} else {
  detach_bank_clocks
}
