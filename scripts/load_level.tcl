# Level loader for the own timing checks

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Stop with exit code 2 when an input is missing
proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "CHECK ERROR: no $what ($path)"
    exit 2
  }
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Read the cells of one corner
set tags [dict create slow SS typical TT fast FF]
if {![dict exists $tags $corner]} {
  puts "CHECK ERROR: unknown corner $corner, expected slow, typical or fast"
  exit 2
}
set tag [dict get $tags $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$stamp.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The macro has a typical view only, and the SDC derates it twice as hard.
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}
foreach library $libraries {
  need_file $library "Liberty file"
  read_liberty $library
}
puts "load: $corner corner, [llength $libraries] Liberty files"

# Read the layout database, or the netlists of one or both levels
set database [env_or CHECK_DB ""]
set netlist [env_or CHECK_NETLIST ""]
set spef [env_or CHECK_SPEF ""]
set flat 0
if {$database ne ""} {
  need_file $database "database"
  read_db $database

  # Time a partition inside the top by its abstract view
  if {[[ord::get_db] findMaster gemv_part] ne "NULL"} {
    set part_lib [env_or CHECK_PART_LIB build/gemv_top/views/gemv_part_$corner.lib]
    need_file $part_lib "partition view"
    read_liberty $part_lib
    puts "load: partition view $part_lib"
  }
  set top [[ord::get_db_block] getName]
  set tree_built [regexp {^[4-6]_} [file tail $database]]
  puts "load: $top from $database"
} else {
  need_file $netlist "netlist (CHECK_DB or CHECK_NETLIST)"
  read_verilog $netlist
  set part_netlist [env_or CHECK_PART_NETLIST ""]
  if {$part_netlist ne ""} {
    need_file $part_netlist "partition netlist"
    read_verilog $part_netlist
    set flat 1
  }
  set top [env_or CHECK_TOP [expr {$flat ? "gemv_top" : "gemv_part"}]]
  link_design $top
  set tree_built 1
  puts "load: $top from $netlist[expr {$flat ? " and $part_netlist" : ""}]"
}

# Constraints of the mode
set sdc [env_or CHECK_SDC constraints/${top}_$mode.sdc]
need_file $sdc "SDC"
set ::clock_tree_built $tree_built
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: no clock tree in [file tail $database], clocks are ideal"
}
puts "load: $mode mode from $sdc"

# Derate the SRAMs of a flat run as the partition's constraints do, because
# the top's constraints hold no SRAM. The lines are read from the partition's
# file, so that both levels keep one figure.
if {$flat} {
  set part_sdc [env_or CHECK_PART_SDC constraints/gemv_part_common.sdc]
  need_file $part_sdc "partition constraints"
  set handle [open $part_sdc]
  set derates 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_timing_derate\s.*fakeram_256x64} $line]} {
      eval $line
      incr derates
    }
  }
  close $handle
  if {$derates != 2} {
    puts "CHECK ERROR: expected an early and a late SRAM derate in $part_sdc, found $derates lines"
    exit 2
  }
  puts "load: SRAM derate from $part_sdc"
}

# The top holds the BIST select of its own collars only, because the
# partition views hide theirs. Hold each copy's select in a flat run, as the
# partition's mbist constraints do.
set partitions [get_cells -quiet -filter "ref_name == gemv_part" *]
if {$flat && $mode eq "mbist"} {
  set selects [get_pins -of_objects [get_cells -hierarchical *u_bist_ctrl.active*] -filter "direction == output"]
  if {[llength $selects] != [llength $partitions]} {
    puts "CHECK ERROR: expected one BIST select in each of [llength $partitions] partitions, found [llength $selects]"
    exit 2
  }
  set_case_analysis 0 $selects
}

# Parasitics: extracted when given, else placement estimates
if {$spef eq "none"} {
  puts "note: no parasitics read, wires are ideal"
} elseif {$spef ne ""} {
  need_file $spef "parasitics"
  read_spef $spef
  puts "load: parasitics of $top from $spef"
  if {$flat} {
    set part_spef [env_or CHECK_PART_SPEF ""]
    need_file $part_spef "partition parasitics"
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $part_spef
      puts "load: parasitics of [get_full_name $partition] from $part_spef"
    }
  }
} elseif {$database ne ""} {
  set ::env(PLATFORM_DIR) $platform
  source flow/lib/rc.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, wire parasitics are placement estimates"
} else {
  puts "CHECK ERROR: a netlist needs its SPEF (CHECK_SPEF)"
  exit 2
}
