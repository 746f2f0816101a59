# Top floorplan hook

source $::env(GEMV_TOP_DIR)/outline.tcl
set outline [top_outline $::env(PART_LEF)]
set die_w [dict get $outline die_w]
set die_h [dict get $outline die_h]
set notch_x [dict get $outline notch_x]
set spine_hi [dict get $outline spine_hi]

# Obstruct every routing layer over the notch.
# The router and pdngen work on the die's bounding box, so without this they use the corner that belongs to the memory controller.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $units)}] [expr {round($spine_hi * $units)}] \
      [expr {round($die_w * $units)}] [expr {round($die_h * $units)}]
  }
}
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f and y %.3f" $die_w $die_h $notch_x $spine_hi]

# Swap flops for scan flops, keeping the reset synchronizers plain
source $::env(PROJECT_ROOT)/flow/lib/scan_swap.tcl
