# Turn the first west bank to R0, which the floorplan check must refuse

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    puts "rotated [$inst getName] to R0"
    break
  }
}
write_db $::env(CASE_DB)
