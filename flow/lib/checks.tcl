# Flow checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
puts "== checks of [file tail $::env(FLOW_DB)] with [file tail $::env(CHECK_SDC)]"

# Read the constraints between markers, so that every STA warning they
# raise (a name that matches nothing, above all) can be found in the log
puts "== sdc begin"
read_sdc $::env(CHECK_SDC)
puts "== sdc end"

# Driver of a net, seen back through buffers
proc source_instance {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [source_instance [$input getNet]]
      }
    }
    return $inst
  }
  return "NULL"
}

# Register clocked through a clock gate
proc gated {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  set driver [source_instance [$clock_pin getNet]]
  return [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]}]
}

# Constrained endpoints and clocks
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set findings [split [string trim [sta::redirect_string_end]] \n]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode the gated registers, and the chain inputs they launch,
# read as unconstrained. Excuse exactly those endpoints there.
set excused 0
set unexplained {}
foreach line $findings {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set excuse 0
  if {$::env(CHECK_MODE) eq "shift"} {
    set inst "NULL"
    if {[regexp {^(.*)/(\w+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
    }
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
      set excuse [expr {[gated $inst] || ($net ne "NULL" && [gated [source_instance $net]])}]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set excuse [gated [source_instance [[$block findBTerm $name] getNet]]]
    }
  }
  if {$excuse} {
    incr excused
  } else {
    lappend unexplained $name
  }
}
if {[llength $unexplained]} {
  puts "MISS: check_setup: [llength $unexplained] findings, first [lrange $unexplained 0 9]"
  foreach line [lrange $findings 0 5] {
    puts "  $line"
  }
  incr misses
} else {
  puts "ok: check_setup clean ($excused gated endpoints excused in $::env(CHECK_MODE) mode)"
}

# Macros inside the core, apart, on the grid and fixed
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MISS: macro $name lies outside the core"
    incr misses
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "MISS: macro $name is off the manufacturing grid"
    incr misses
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "MISS: macro $name is not fixed ([$inst getPlacementStatus])"
    incr misses
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "MISS: macros $name and [$other getName] overlap"
        incr misses
      }
    }
  }
}
puts "ok: [llength $macros] macros checked for core, grid, status and overlap"

# Legal standard cells once detailed placement has run
set legal [regexp {^(3_5|3_place|[4-6]_)} [file tail $::env(FLOW_DB)]]
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    puts "MISS: check_placement: $message"
    incr misses
  } else {
    puts "ok: check_placement clean"
  }
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "MISS: $open_supplies supply pins without a net"
  incr misses
} else {
  puts "ok: every supply pin is on a net"
}

# Grid reaches every instance, or only itself before legal placement,
# where cells sit off their rows
set scope [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    puts "MISS: check_power_grid $net: $message"
    incr misses
  } else {
    puts "ok: check_power_grid $net $scope"
  }
}

if {$misses} {
  puts "CHECKS FAIL: $misses misses"
} else {
  puts "CHECKS PASS"
}
