# Scan chain trace

set map_file [expr {[info exists ::env(SCAN_MAP)] ? $::env(SCAN_MAP) : ""}]
set limit [expr {[info exists ::env(SCAN_MAX)] ? $::env(SCAN_MAX) : 300}]
set exempt [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : "*u_rst_sync*"}]
set end_limit [expr {[info exists ::env(SCAN_END_UM)] ? $::env(SCAN_END_UM) : 12}]
set misses 0

proc miss {text} {
  global misses
  incr misses
  if {$misses <= 40} {
    puts "MISS: $text"
  }
}

source scripts/read_layout.tcl
set level [$block getName]
puts "== scan chains of $level ([file tail $database]), at most $limit flops a chain"

# Follow a net through buffers and inverters to the next chain element
proc next_elements {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Trace each chain from its scan_in port
set chains [dict create]
set on_chain [dict create]
set bterms {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    lappend bterms [$bterm getName]
  }
}
set bterms [lsort -dictionary $bterms]
if {[llength $bterms] == 0} {
  puts "CHECK ERROR: $level has no scan_in port"
  exit 2
}
foreach name $bterms {
  regexp {\[(\d+)\]} $name -> chain
  set net [[$block findBTerm $name] getNet]
  set members {}
  set parity 0
  set through ""
  set end ""
  while {$net ne "NULL"} {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      miss "chain $chain forks or stops after [llength $members] flops ([llength $found] loads)"
      break
    }
    lassign [lindex $found 0] kind element inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {$kind eq "block"} {
      # A chain of a hardened block counts there, and resumes at its own output
      set inst [$element getInst]
      set pin [[$element getMTerm] getName]
      set through "[$inst getName] $pin"
      regsub {^scan_in} $pin scan_out pin
      set net [[$inst findITerm $pin] getNet]
      continue
    }
    if {[dict exists $on_chain [$element getName]]} {
      miss "chain $chain loops back to [$element getName]"
      break
    }
    dict set on_chain [$element getName] $chain
    lappend members $element
    set parity [expr {$parity ^ 1}]
    set net [[$element findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    miss "chain $chain from $name ends at [expr {$end eq "" ? "no port" : $end}]"
  }
  dict set chains $chain [list $members $parity $through]
}

# Judge lengths and print the chains
set traced 0
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] members parity through
  set length [llength $members]
  incr traced $length
  if {$through ne ""} {
    puts [format "chain %2d  through %s" $chain $through]
    continue
  }
  puts [format "chain %2d  %4d flops  %s" $chain $length [expr {$parity ? "inverting" : "non-inverting"}]]
  if {$length > $limit} {
    miss "chain $chain holds $length flops, over $limit"
  }
  if {$length == 0} {
    miss "chain $chain holds no flop"
  }
}

# Every flop but the exempt ones is on a chain
set flops 0
set exempted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC)} $master]} {
    continue
  }
  incr flops
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    continue
  }
  if {[string match $exempt $name]} {
    incr exempted
    continue
  }
  miss "$name ($master) is on no chain"
}
puts "flops: $flops, $traced on chains, $exempted exempt ($exempt)"
if {$flops == 0} {
  puts "CHECK ERROR: $level holds no flop"
  exit 2
}

# Compare the order with the test map
if {$map_file ne ""} {
  if {![file readable $map_file]} {
    puts "CHECK ERROR: no test map $map_file"
    exit 2
  }
  set file [open $map_file]
  set order [dict create]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      puts "CHECK ERROR: $map_file line $number unparsed: $line"
      exit 2
    }
    dict lappend order $chain $name
  }
  close $file
  foreach chain [dict keys $order] {
    set mapped [dict get $order $chain]
    if {![dict exists $chains $chain]} {
      miss "test map chain $chain has no scan_in port"
      continue
    }
    set names [lmap inst [lindex [dict get $chains $chain] 0] {$inst getName}]
    if {$names ne $mapped} {
      miss "chain $chain differs from the test map ([llength $names] traced, [llength $mapped] mapped)"
    }
  }
  foreach chain [dict keys $chains] {
    if {![dict exists $order $chain] && [lindex [dict get $chains $chain] 2] eq ""} {
      miss "chain $chain is not in the test map"
    }
  }
  puts "test map: [dict size $order] chains compared with $map_file"
}

# Chain ends of a partition lie near the spine edge, where its pins are
if {$level eq "gemv_part"} {
  set die [$block getDieArea]
  set pin_box [[lindex [[$block findBTerm [lindex $bterms 0]] getBPins] 0] getBBox]
  set south [expr {[$pin_box yMin] - [$die yMin] < [$die yMax] - [$pin_box yMax]}]
  set edge_name [expr {$south ? "south" : "north"}]
  set worst 0.0
  foreach chain [dict keys $chains] {
    set members [lindex [dict get $chains $chain] 0]
    if {[llength $members] == 0} {
      continue
    }
    foreach {end inst} [list first [lindex $members 0] last [lindex $members end]] {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {($south ? $y - [$die yMin] : [$die yMax] - $y) / $dbu}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $end_limit} {
        miss [format "chain %d %s flop %s lies %.1f um from the %s (spine) edge, over %s um" \
          $chain $end [$inst getName] $distance $edge_name $end_limit]
      }
    }
  }
  puts [format "chain ends: at most %.1f um from the %s (spine) edge, limit %s um" $worst $edge_name $end_limit]
}

if {$misses > 0} {
  puts "CHECK FAIL scan chains: $misses misses"
  exit 1
}
puts "CHECK PASS scan chains: [dict size $chains] chains, $traced flops"
