# SLVT share of standard cells

set source [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : \
  ([info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "")}]
set limit [expr {[info exists ::env(VT_MAX_PCT)] ? $::env(VT_MAX_PCT) : 32}]
if {$source eq "" || ![file readable $source]} {
  puts "CHECK ERROR: no database or netlist ($source)"
  exit 2
}
puts "== Vt share of [file tail $source], SLVT at most $limit%"

# List the master of every instance
set masters {}
if {[file extension $source] eq ".odb"} {
  read_db $source
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master ni {module primitive}} {
      lappend masters $master
    }
  }
}
if {[llength $masters] == 0} {
  puts "CHECK ERROR: no instance found in $source"
  exit 2
}

# Count by Vt, leaving out macros and physical-only cells
set counts [dict create L 0 R 0 SL 0]
set skipped 0
set unknown {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || $master in {fakeram_256x64 gemv_part}} {
    incr skipped
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  } elseif {$master ni $unknown} {
    lappend unknown $master
  }
}
if {[llength $unknown] > 0} {
  puts "CHECK ERROR: masters of no known Vt: [lrange $unknown 0 9]"
  exit 2
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "CHECK ERROR: no standard cell in $source"
  exit 2
}
foreach {vt name} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %7d cells %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts "($total standard cells, $skipped macros and physical-only cells left out)"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "MISS: SLVT share %.1f%% over %s%%" $share $limit]
  puts "CHECK FAIL Vt share"
  exit 1
}
puts [format "CHECK PASS Vt share: SLVT %.1f%%" $share]
