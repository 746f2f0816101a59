# Flat timing across both levels

source scripts/load_level.tcl
if {!$flat || $spef in {"" none}} {
  puts "CHECK ERROR: flat timing needs the top netlist, the partition netlist and both SPEFs"
  exit 2
}
if {[llength $partitions] != 4} {
  puts "CHECK ERROR: found [llength $partitions] gemv_part instances, expected 4"
  exit 2
}
puts "== flat timing of $top, $mode mode, $corner corner"

# Refuse parasitics that miss much of the netlist, as a SPEF of another layout would
with_output_to_variable text [list report_parasitic_annotation]
puts $text
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "CHECK ERROR: no annotation count in the report"
  exit 2
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > 0.02 * $nets} {
  puts "CHECK ERROR: $unannotated of $nets nets have no parasitics"
  exit 2
}

# Read the slack of both checks
set misses 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst eq "" || abs($worst) > 1e20} {
    puts "CHECK ERROR: no constrained $check path"
    exit 2
  }
  puts [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check $worst $total]
  if {$worst < 0} {
    puts [format "MISS: %s slack %.1f ps in %s at %s" $check $worst $mode $corner]
    incr misses
  }
}

# Show the worst paths of each check
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {$misses > 0} {
  puts "CHECK FAIL flat timing: $misses misses"
  exit 1
}
puts "CHECK PASS flat timing: $mode at $corner"
