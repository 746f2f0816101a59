# Partition placement

source $::env(GEMV_TOP_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF)]

# Find the partitions and sort them by name
set parts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gemv_part"} {
    lappend parts [$inst getName]
  }
}
set parts [lsort -dictionary $parts]
if {[llength $parts] != 4} {
  error "macros: expected four gemv_part instances, found [llength $parts]: $parts"
}

# Place north pair R0 and south pair MX, snapped to the track grid
foreach name $parts site [dict get $outline sites] {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  puts [format "macros: %s %s at %.3f %.3f" $name $orientation [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
