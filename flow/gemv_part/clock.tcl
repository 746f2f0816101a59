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

# Follow a clock net up through buffers to the clk port or to the cell that
# gates it
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Give each bank a leaf of its own, tapped from the ungated clock near the
# nearest leaf buffer. A register behind a clock gate may sit
# closer, but its leaf would stop the bank whenever that gate is closed.
proc attach_bank_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Leaf buffers of the ungated clock
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [clock_source $output] ne "port"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  utl::info FLW 943 "clock: [llength $leaves] leaf buffers on the ungated clock"

  foreach bank $::bank_clocks {
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found x y

    # Nearest leaf buffer
    set best NULL
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 942 "clock: no leaf buffer on the ungated clock for [$bank getName]"
    }

    # Step up to the buffer that drives the leaf buffer's branch, because the
    # two buffers below would otherwise clock the bank about 60 ps after the
    # registers and leave the read side short
    foreach iterm [[[$best findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set best [$iterm getInst]
      }
    }

    # Copy it onto the same net, and let the copy drive the long wire to a
    # buffer at the bank's pin, just outside the 2 um keep-out. The pin loads 25 fF, which at the end of an
    # unbuffered 70 um wire gives about 150 ps of slew at SS.
    set branch [[$best findITerm A] getNet]
    $pin connect $branch
    estimate_parasitics -placement
    set bank_pin [sta::find_pin "[string map {\\ {}} [$bank getName]]/clk"]
    set index [regsub -all {\D} [$bank getName] ""]
    lassign [$best getLocation] leaf_x leaf_y
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list $bank_pin] \
      -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
      -buffer_name bank${index}_clock_tap -net_name bank${index}_clock_wire
    set box [$bank getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set driver_x [expr {double($x) / $dbu + $side * 3.0}]
    set driver_y [expr {min(double($y), [$core yMax] - 0.6 * $dbu) / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list $bank_pin] \
      -location [list $driver_x $driver_y] \
      -buffer_name bank${index}_clock_driver -net_name bank${index}_clock
    utl::info FLW 941 [format "clock: %s on bank%s_clock, tapped beside %s on %s, leaf %.1f um from the pin" \
      [$bank getName] $index [$best getName] [$branch getName] [expr {double($best_distance) / $dbu}]]
  }
}

# Time the built tree against the committed constraints, then repair
proc repair_after_tree {} {
  attach_bank_clocks
  order_chains_by_leaf
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}

source $::env(PROJECT_ROOT)/flow/lib/scan_order.tcl
source $::env(PROJECT_ROOT)/flow/lib/hold.tcl

if {[info exists ::bank_clocks]} {
  repair_after_tree
} else {
  detach_bank_clocks
}
