# Clock tree skew, latency and slew

source scripts/load_level.tcl
set skew_limit [env_or CLOCK_MAX_SKEW_PS ""]
set latency_limit [env_or CLOCK_MAX_LATENCY_PS ""]
set misses 0
puts "== clock tree of $top, $mode mode, $corner corner"
if {!$tree_built} {
  puts "CHECK ERROR: [file tail $database] has no clock tree yet"
  exit 2
}

# Collect the macro clock pins, which all_registers leaves out
set macro_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64 || ref_name == gemv_part" *] -filter "name == clk"]

# Read the skew reports of all clocks
set reported [dict create]
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 1]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set uncertainty 0.0
    }
    regexp {^\s*(-?[0-9.]+) clock uncertainty$} $line -> uncertainty
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> total]} {
      dict set reported $name $check [expr {$total - $uncertainty}]
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Measure the latency at every sink
  set sinks [concat [all_registers -clock_pins -clock $clock] $macro_clocks]
  set early ""
  set late ""
  set count 0
  set dark 0
  foreach pin $sinks {
    set clocks {}
    foreach arriving [get_property $pin clocks] {
      lappend clocks [get_name $arriving]
    }
    if {$name ni $clocks} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {$low eq "" || $high eq "" || abs($high) > 1e20} {
      incr dark
      continue
    }
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
    incr count
  }
  if {$count == 0} {
    puts "CHECK ERROR: clock $name reaches no register or macro"
    exit 2
  }

  # OpenSTA passes no edge through a clock gate whose enable is held at 1
  if {$dark > 0} {
    puts "note: $dark sinks of $name have no arrival in $mode mode and are left out"
  }

  # Take the skew of this clock, less the uncertainty that the report adds
  set skews {}
  foreach check {setup hold} {
    if {![dict exists $reported $name $check]} {
      puts "CHECK ERROR: no $check skew reported for $name"
      exit 2
    }
    dict set skews $check [dict get $reported $name $check]
  }
  puts [format "%-9s %5d sinks  latency %6.1f to %6.1f ps  skew setup %6.1f hold %6.1f ps" \
    $name $count $early $late [dict get $skews setup] [dict get $skews hold]]

  set worst_skew [expr {max(abs([dict get $skews setup]), abs([dict get $skews hold]))}]
  if {$skew_limit ne "" && $worst_skew > $skew_limit} {
    puts [format "MISS: %s skew %.1f ps over %s ps" $name $worst_skew $skew_limit]
    incr misses
  }
  if {$latency_limit ne "" && $late > $latency_limit} {
    puts [format "MISS: %s latency %.1f ps over %s ps" $name $late $latency_limit]
    incr misses
  }
}

# Gather the clock-path slew limits from this mode's SDC and what it sources
set files [list $sdc]
set limits [dict create]
set sdc_files [env_or CHECK_SDCS [glob -nocomplain constraints/${top}_*.sdc]]
for {set index 0} {$index < [llength $files]} {incr index} {
  set file [open [lindex $files $index]]
  set text [read $file]
  close $file
  foreach {match path} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[file readable $path] && ![string match /opt/* $path] && $path ni $files} {
      lappend files $path
    }
  }
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      continue
    }
    if {![regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
      puts "CHECK ERROR: no value in \"$line\""
      exit 2
    }
    if {[regexp {\[all_clocks\]} $line]} {
      set names {}
      foreach clock [all_clocks] {
        lappend names [get_name $clock]
      }
    } elseif {![regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      puts "CHECK ERROR: no clock named in \"$line\""
      exit 2
    }
    foreach name $names {
      dict set limits $name $value
    }
  }
}

# Judge the slew at every pin of each limited clock network
if {[dict size $limits] == 0} {
  set elsewhere 0
  foreach path $sdc_files {
    set file [open $path]
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path} [read $file]]} {
      set elsewhere 1
    }
    close $file
  }
  if {$elsewhere} {
    puts "note: another mode of $top limits clock-path slew, this one does not"
  } else {
    puts "note: no SDC of $top sets set_max_transition -clock_path, so clock-path slew is not judged"
  }
} else {
  set checked 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach arriving [get_property $pin clocks] {
      set name [get_name $arriving]
      if {![dict exists $limits $name]} {
        continue
      }
      incr checked
      set worst [expr {max($worst, $slew)}]
      if {$slew > [dict get $limits $name]} {
        incr misses
        if {$misses <= 20} {
          puts [format "MISS: %s slew %.1f ps over %s ps (%s)" [get_full_name $pin] $slew [dict get $limits $name] $name]
        }
      }
    }
  }
  if {$checked == 0} {
    puts "CHECK ERROR: no clock pin found for the limited clocks [dict keys $limits]"
    exit 2
  }
  puts [format "clock-path slew: %d pins of %s, worst %.1f ps, limits %s" $checked [dict keys $limits] $worst $limits]
}

if {$misses > 0} {
  puts "CHECK FAIL clock tree: $misses misses"
  exit 1
}
puts "CHECK PASS clock tree"
