# Scan test map

# Write the test map and its summary table from the chains in order
proc write_scan_map {path design first orders} {
  set map [open $path w]
  puts $map "# chain, position, flop; every SDFH inverts, QN = !SI while shifting"
  set chain $first
  foreach members $orders {
    set position 0
    foreach inst $members {
      puts $map "$chain $position [$inst getName]"
      incr position
    }
    incr chain
  }
  close $map

  set summary [open [file rootname $path]_summary.rst w]
  set title "Scan chains of $design"
  set rule "===== =============== ================ ======"
  puts $summary "$title\n[string repeat = [string length $title]]\n"
  puts $summary "Every chain starts and ends on the spine edge. Each SDFH flop inverts the"
  puts $summary "shifted data, so a chain of odd length inverts it.\n"
  puts $summary $rule
  puts $summary [format "%-5s %-15s %-16s %6s" chain "input" "output" flops]
  puts $summary $rule
  set chain $first
  set count 0
  foreach members $orders {
    puts $summary [format "%-5d %-15s %-16s %6d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $members]]
    incr count [llength $members]
    incr chain
  }
  puts $summary $rule
  puts $summary [format "%-38s %6d" total $count]
  puts $summary $rule
  close $summary
}
