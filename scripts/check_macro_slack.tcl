# SRAM macro setup slack

source scripts/load_level.tcl
set margin [env_or MACRO_MARGIN_PS 47]
set misses 0
puts "== macro slack of $top, $mode mode, $corner corner, margin $margin ps"

# Find the macros
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] == 0} {
  puts "CHECK ERROR: no fakeram_256x64 instance in $top"
  exit 2
}

# Take the worst setup slack over each side of each macro
proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "%-48s %10s %10s" macro "into (ps)" "out (ps)"]
set names {}
foreach cell $macros {
  lappend names [get_full_name $cell]
}
foreach macro [lsort -dictionary $names] {
  set cell [get_cells $macro]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set into [worst_slack $inputs]
  set out [worst_slack $outputs]
  puts [format "%-48s %10s %10s" $macro \
    [expr {$into eq "" ? "none" : [format %.1f $into]}] \
    [expr {$out eq "" ? "none" : [format %.1f $out]}]]

  # An unconstrained side is a miss, because its margin can't be shown
  foreach side {into out} {
    set slack [set $side]
    if {$slack eq ""} {
      puts "MISS: $macro has no constrained path $side"
      incr misses
    } elseif {$slack < $margin} {
      puts [format "MISS: %s %s slack %.1f ps, below %s ps" $macro $side $slack $margin]
      incr misses
    }
  }
}

# Show the worst path into and out of the macros
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -format end -group_path_count 1
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -format end -group_path_count 1

if {$misses > 0} {
  puts "CHECK FAIL macro slack: $misses misses over [llength $macros] macros"
  exit 1
}
puts "CHECK PASS macro slack: [llength $macros] macros at $margin ps or more"
