# Hold path breakdown

source scripts/load_level.tcl

# Stop with exit code 2
proc stop {message} {
  puts "HOLD ERROR: $message"
  exit 2
}

# Read the inputs
set paths_file [env_or HOLD_PATHS_FILE ""]
set side_log [env_or HOLD_PATHS_LOG ""]
set endpoints_out [env_or HOLD_ENDPOINTS_OUT ""]
set remove [env_or HOLD_PATHS_REMOVE 0]
set nominal [env_or HOLD_PATHS_NOMINAL 0]
set guides [env_or HOLD_GUIDES ""]
if {$remove && $nominal} {
  stop "HOLD_PATHS_REMOVE and HOLD_PATHS_NOMINAL need sessions of their own"
}
if {$paths_file eq "" && $endpoints_out eq ""} {
  stop "set HOLD_PATHS_FILE (endpoint pins, one a line) or HOLD_ENDPOINTS_OUT"
}
set block [ord::get_db_block]

# Estimate from the global route when guides are given
# The loader reads no parasitics with CHECK_SPEF=none, so the route estimate
# is the only one in the session.
if {$guides ne ""} {
  need_file $guides "route guides"
  if {$spef ne "none"} {
    stop "HOLD_GUIDES needs CHECK_SPEF=none, so that no other parasitics are read"
  }
  set ::env(PLATFORM_DIR) $platform
  source flow/lib/rc.tcl
  read_guides $guides
  estimate_parasitics -global_routing
  puts "hold: parasitics are global route estimates from $guides"
}

# Name the parasitics of the session
set parasitics [expr {$guides ne "" ? "global_route" : ($spef eq "" ? "placement" : ($spef eq "none" ? "none" : "extracted"))}]

# Name the hold cells that repair_timing -hold inserted
proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$} $name]
}

# Split a pin name into instance and pin
proc split_pin {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return [list $name ""]
  }
  return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

# Find one pin or port by its full name
proc find_endpoint {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    return ""
  }
  return $found
}

# Parse one min report into its terms
# Pin lines read "delay time edge pin (cell)" and the other lines
# "delay time text". A pin line whose instance differs from the line before
# carries a wire delay, the others carry a cell arc.
proc parse_report {text} {
  set terms [dict create start "" end "" lines {} slack "" arrival "" required ""]
  set part launch
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set terms start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set terms end $name
    } elseif {$part eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set terms arrival $time
      set part capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      if {[dict get $terms required] eq ""} {
        dict set terms required $time
      }
      set part done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set terms slack $slack
    } elseif {$part ne "done" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin cell]} {
      lappend lines [list $part pin $delay $time $pin $cell]
    } elseif {$part ne "done" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(\S.*\S)\s*$} $line -> delay time label]} {
      lappend lines [list $part text $delay $time $label ""]
    }
  }
  dict set terms lines $lines
  return $terms
}

# Reduce the parsed lines to the terms of the hold check
# A hold cell's stage is its own arc and the wire it drives. The wire into the
# first cell is kept, because the path keeps one net without the cells.
proc hold_terms {terms} {
  set start [dict get $terms start]
  set end [dict get $terms end]
  set result [dict create launch NA capture NA launch_leaf NA capture_leaf NA launch_gate none capture_gate none clk_q NA hold NA external NA \
                wire 0.0 buffers 0 buffer_delay 0.0 stage_delay 0.0 uncertainty 0.0 crpr 0.0 hold_cells {}]
  set previous_instance ""
  set previous_pin ""
  set in_data 0
  set last_buffer ""
  foreach entry [dict get $terms lines] {
    lassign $entry part kind delay time name cell
    if {$kind eq "text"} {
      if {$part eq "launch" && $name eq "input external delay"} {
        dict set result launch $time
        dict set result launch_leaf port
        set in_data 1
      } elseif {$part eq "capture"} {
        switch -- $name {
          "clock uncertainty" {
            dict set result uncertainty $delay
            if {[dict get $result capture] eq "NA"} {
              dict set result capture [expr {$time - $delay}]
              dict set result capture_leaf port
            }
          }
          "clock reconvergence pessimism" { dict set result crpr $delay }
          "library hold time" { dict set result hold $delay }
          "output external delay" { dict set result external $delay }
        }
      }
      continue
    }
    lassign [split_pin $name] instance pin
    set same [expr {$instance eq $previous_instance}]
    set gated [string match ICG* $cell]
    if {$gated && $part eq "launch" && !$in_data} {
      dict set result launch_gate $instance
    } elseif {$gated && $part eq "capture" && [dict get $result capture] eq "NA"} {
      dict set result capture_gate $instance
    }
    if {$part eq "launch"} {
      if {!$in_data && $instance eq $start && !$same} {
        dict set result launch $time
        dict set result launch_leaf [lindex [split_pin $previous_pin] 0]
      } elseif {!$in_data && $instance eq $start && $same} {
        dict set result clk_q $delay
        set in_data 1
      } elseif {$in_data && [dict get $result launch_leaf] eq "port" && [dict get $result clk_q] eq "NA"} {
        dict set result clk_q $delay
      } elseif {$in_data} {
        if {!$same} {
          dict set result wire [expr {[dict get $result wire] + $delay}]
          if {$last_buffer ne ""} {
            dict set result stage_delay [expr {[dict get $result stage_delay] + $delay}]
          }
          set last_buffer ""
        } elseif {[is_hold_buffer $instance]} {
          dict incr result buffers
          dict lappend result hold_cells $instance
          dict set result buffer_delay [expr {[dict get $result buffer_delay] + $delay}]
          dict set result stage_delay [expr {[dict get $result stage_delay] + $delay}]
          set last_buffer $instance
        }
      }
    } elseif {$part eq "capture" && [dict get $result capture] eq "NA" && $instance eq [lindex [split_pin $end] 0] && !$same} {
      dict set result capture $time
      dict set result capture_leaf [lindex [split_pin $previous_pin] 0]
    }
    set previous_instance $instance
    set previous_pin $name
  }
  return $result
}

# Report the worst hold path to one endpoint
proc read_path {name stage} {
  set pin [find_endpoint $name]
  if {$pin eq ""} {
    stop "no pin or port named $name"
  }
  with_output_to_variable text [list report_checks -path_delay min -to $pin -format full_clock_expanded \
                                  -fields {input_pin} -digits 2]
  set terms [parse_report $text]
  if {[dict get $terms slack] eq "" || [dict get $terms arrival] eq "" || [dict get $terms start] eq ""} {
    stop "no hold path found to $name ($stage)"
  }
  set result [hold_terms $terms]
  foreach key {launch capture clk_q} {
    if {[dict get $result $key] eq "NA" && !($key eq "clk_q" && [dict get $result launch_leaf] eq "port")} {
      if {!($key eq "capture" && [dict get $result external] ne "NA")} {
        stop "report to $name has no $key line ($stage)"
      }
    }
  }
  set slack [dict get $terms slack]
  set without [expr {$slack - [dict get $result stage_delay]}]
  set fields [list stage=$stage parasitics=$::parasitics corner=$::corner pin=$name start=[dict get $terms start]]
  foreach key {launch_leaf capture_leaf launch_gate capture_gate launch capture clk_q hold external wire buffers buffer_delay uncertainty crpr} {
    set value [dict get $result $key]
    lappend fields $key=[expr {[string is double -strict $value] && $key ne "buffers" ? [format %.2f $value] : $value}]
  }
  set arrival [dict get $terms arrival]
  set launch_delay [expr {[dict get $result clk_q] eq "NA" ? 0.0 : [dict get $result clk_q]}]
  set data [expr {$arrival - [dict get $result launch] - $launch_delay}]
  lappend fields arrival=[format %.2f $arrival] data=[format %.2f $data]
  lappend fields slack=[format %.2f $slack] without_buffers_est=[format %.2f $without]
  lappend fields hold_cells=[join [dict get $result hold_cells] ,]
  puts "PATH [join $fields { }]"
  if {$::side_log ne ""} {
    set out [open $::side_log a]
    puts $out "== $stage $::parasitics $::corner $name"
    puts $out $text
    close $out
  }
  return $result
}

# List full names
proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

# Count the hold buffers in the repeater chain that drives a pin
proc chain_buffers {name} {
  lassign [split_pin $name] instance pin
  if {$pin eq ""} {
    set bterm [$::block findBTerm $instance]
    if {$bterm eq "NULL"} {
      stop "no port $instance in the database"
    }
    set net [$bterm getNet]
    set where [lrange [$bterm getFirstPinLocation] 1 2]
  } else {
    # Look the name up escaped as well, because the database keeps the
    # brackets of bus-derived register names escaped.
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    if {$inst eq "NULL"} {
      stop "no instance $instance in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    set where [$inst getLocation]
  }
  set count 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[is_hold_buffer [$driver getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [list $count [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
}

# Write one line for each endpoint not yet written
proc write_ends {out class ends taken} {
  upvar $taken seen
  set count 0
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    lassign [chain_buffers $name] buffers x y
    puts $out [format "%s %s %.2f %d %.1f %.1f" $class $name [get_property $end slack] $buffers $x $y]
    incr count
  }
  puts "hold: $count $class endpoints"
  return $count
}

# Write every endpoint's hold slack by class
if {$endpoints_out ne ""} {
  set many 1000000
  set clocks [pin_names [get_ports -quiet {clk aclk}]]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set scan_pins [get_pins -quiet -hierarchical */SI]
  set scan_outs [get_ports -quiet {scan_out[*]}]
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  if {[llength $scan_pins] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
    stop "no scan-in pin, input port or output port found"
  }
  set out [open $endpoints_out w]
  array set seen {}
  set links [find_timing_paths -path_delay min -to [concat $scan_pins $scan_outs] -group_path_count $many -endpoint_path_count 1 -slack_max $many]
  set counted [write_ends $out scan_link $links seen]
  set outs [find_timing_paths -path_delay min -to $outputs -group_path_count $many -endpoint_path_count 1 -slack_max $many]
  incr counted [write_ends $out output_port $outs seen]
  set from_ports [find_timing_paths -path_delay min -from $inputs -group_path_count $many -endpoint_path_count 1 -slack_max $many]
  incr counted [write_ends $out input_register $from_ports seen]
  set rest [find_timing_paths -path_delay min -group_path_count $many -endpoint_path_count 1 -slack_max $many]
  incr counted [write_ends $out other $rest seen]
  close $out
  if {$counted == 0} {
    stop "no timed hold endpoint"
  }
  puts "hold: $counted endpoints written to $endpoints_out ($parasitics parasitics)"
}

# Read the endpoint list
set names {}
if {$paths_file ne ""} {
  need_file $paths_file "endpoint list"
  set in [open $paths_file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $in
  if {[llength $names] == 0} {
    stop "no endpoint in $paths_file"
  }
  puts "hold: [llength $names] endpoints from $paths_file, $parasitics parasitics, $corner corner, $mode mode"
}

# Read each path as it stands
set cells {}
set done 0
foreach name $names {
  set result [read_path $name after]
  foreach cell [dict get $result hold_cells] {
    dict set cells $cell 1
  }
  incr done
  if {$done % 10 == 0} {
    puts "hold: $done of [llength $names] paths read"
  }
}

# Read each path again without the OCV derates
if {$nominal && [llength $names] > 0} {
  unset_timing_derate
  puts "note: timing derates unset for the nominal reading"
  foreach name $names {
    read_path $name nominal
  }
}

# Take out the hold buffers of the listed paths and read them again
# remove_buffers with an empty or unmatched list strips every buffer in the
# block, the clock tree too, so the list is checked first and counted after.
# The session writes no database.
if {$remove && [llength $names] > 0} {
  set wanted [dict keys $cells]
  if {[llength $wanted] == 0} {
    stop "the listed paths carry no hold buffer, nothing to remove"
  }
  set instances [get_cells -quiet $wanted]
  if {[llength $instances] != [llength $wanted]} {
    stop "found [llength $instances] of [llength $wanted] hold buffers to remove"
  }
  set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ HB*" *]]
  remove_buffers {*}$instances
  set buffers_after [llength [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ HB*" *]]
  set left [llength [get_cells -quiet $wanted]]
  set removed [expr {$buffers_before - $buffers_after}]
  puts "hold: removed $removed of [llength $wanted] hold buffers, $left still in place"
  if {$removed != [llength $wanted] - $left || $removed > [llength $wanted]} {
    stop "remove_buffers took $removed buffers for [llength $wanted] asked"
  }
  if {$left > 0} {
    puts "note: $left hold buffers stayed, their paths fall back to the arithmetic estimate"
  }
  set ::env(PLATFORM_DIR) $platform
  source flow/lib/rc.tcl
  estimate_parasitics -placement
  set parasitics placement
  puts "note: parasitics after removal are placement estimates"
  foreach name $names {
    read_path $name before
  }
}
