# Where the hold buffers of a routed level sit, by endpoint class and mode.
#
# Reads HOLD_DB (a routed database) and writes a table to stdout. A hold buffer
# is a cell that repair_timing -hold named hold<N>. Each is classed by what its
# chain of buffers reaches and where that chain starts:
#   shift paths    it reaches a scan-in pin (SI) or a scan_out port
#   bank inputs    it reaches an SRAM pin (the partition) or a partition pin (the top)
#   port registers its chain starts at an input port, or it reaches an output port
#   other          none of these
# The first class that fits is taken, in that order. A shift-path buffer that
# also reaches another class delays a functional or port path too, and is
# counted as shared. The mode is the one that
# times the path: scan-in pins only in shift, where scan_en is 1; the rest in
# func and mbist, whose constraints hold scan_en at 0.
# Exit code 2 when the database can't be read or holds no hold buffer.

if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
  puts "HOLD ERROR: no readable database in HOLD_DB"
  exit 2
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# A cell that only passes its input on: a buffer, an inverter or a hold cell
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Classes of the endpoints that a net reaches through repeaters
proc reached {net depth} {
  set classes {}
  if {$net eq "NULL" || $depth > 40} {
    return $classes
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes [expr {[string match scan_out* [$bterm getName]] ? "shift" : "port"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend classes shift
    } elseif {[string match fakeram* $master] || $master eq "gemv_part"} {
      lappend classes bank
    } elseif {[is_repeater $inst]} {
      lappend classes {*}[reached [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend classes other
    }
  }
  return $classes
}

# Does the chain into a cell start at an input port?
proc from_port {inst depth} {
  if {$depth > 40} {
    return 0
  }
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_repeater [$driver getInst]] && [from_port [$driver getInst] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set counts [dict create shift 0 bank 0 port 0 other 0]
set shared 0
set cells [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set classes [reached [output_net $inst] 0]
  dict incr cells [[$inst getMaster] getName]
  if {"shift" in $classes} {
    set class shift
    if {[llength [lsearch -all -inline -not -exact $classes shift]] > 0} {
      incr shared
    }
  } elseif {"bank" in $classes} {
    set class bank
  } elseif {"port" in $classes || [from_port $inst 0]} {
    set class port
  } else {
    set class other
  }
  dict incr counts $class
}
if {$total == 0} {
  puts "HOLD ERROR: no cell named hold<N> in $::env(HOLD_DB)"
  exit 2
}

set bank_name [expr {[$block getName] eq "gemv_top" ? "partition inputs" : "bank inputs"}]
set names [dict create shift "shift paths" bank $bank_name port "port registers" other "other"]
set modes [dict create shift "shift" bank "func, mbist" port "func, mbist" other "func, mbist"]
puts "hold buffers of [$block getName] in [file tail $::env(HOLD_DB)]: $total"
puts [format "%-18s %-12s %8s %7s" class mode buffers share]
foreach class {shift bank port other} {
  set n [dict get $counts $class]
  puts [format "%-18s %-12s %8d %6.1f%%" [dict get $names $class] [dict get $modes $class] $n [expr {100.0 * $n / $total}]]
}
puts "shift-path buffers that also delay a functional or port path: $shared"
puts "cells: [join [lmap {name count} [lsort -stride 2 -index 0 $cells] {format "%s %d" $name $count}] {, }]"
