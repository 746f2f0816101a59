# Hold repair by class of path

# Repair one class, first with the HB delay cells and then with plain buffers.
# The resizer lets a hold cell in where the setup slack exceeds the hold
# deficit by the setup margin, but an HB4xp67 adds about 110 ps at SS for
# 40 ps at FF, so the delay cells take only paths with HOLD_SETUP_MARGIN to
# spare. BUFx2 then takes what is left, at about 30 ps a cell at SS.
proc repair_hold_class {margin args} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  stock_repair_timing_helper -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) {*}$args
  set_dont_use $delay_cells
  stock_repair_timing_helper -hold -hold_margin $margin -setup_margin $::env(HOLD_BUFFER_SETUP_MARGIN) {*}$args
}

# Repair setup, then hold in three passes that each set the later classes
# aside: paths from input ports at HOLD_SLACK_MARGIN, paths from registers at
# FUNC_HOLD_MARGIN, scan links at SCAN_HOLD_MARGIN. A pass leaves every path
# of the earlier classes above its own margin, so a scan link's delay goes on
# the scan-in side of the net alone, off the launching flop's functional fanout.
# Each pass sets a class aside by one side only, because an exception from
# every register to every register took over 25 GB in OpenSTA.
proc repair_timing_by_class {args} {
  set scan_pins [get_pins -quiet -hierarchical */SI]
  set launch_pins [all_registers -clock_pins]

  stock_repair_timing_helper -setup {*}$args

  # Input ports
  set_false_path -hold -from $launch_pins
  repair_hold_class $::env(HOLD_SLACK_MARGIN) {*}$args
  unset_path_exceptions -hold -from $launch_pins

  # From registers
  set_false_path -hold -to $scan_pins
  repair_hold_class $::env(FUNC_HOLD_MARGIN) {*}$args
  unset_path_exceptions -hold -to $scan_pins

  # Scan links, whose setup is timed at the functional period here but shifts at 100 MHz
  repair_hold_class $::env(SCAN_HOLD_MARGIN) {*}$args
  utl::info FLW 960 "hold: repaired at $::env(HOLD_SLACK_MARGIN) ps from input ports,\
    $::env(FUNC_HOLD_MARGIN) ps from registers and $::env(SCAN_HOLD_MARGIN) ps on [llength $scan_pins] scan links"
}

# Take the stock helper's place, so that the repair after global route goes by class too
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    repair_timing_by_class {*}$args
  }
}
