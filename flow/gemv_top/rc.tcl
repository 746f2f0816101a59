# Top final report hooks

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and the drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep the obstructions that OpenROAD reserves for the polygon die's notch.
# The final report deletes every routing obstruction before it writes the DEF, and stops with ODB-1111 on these.
if {[info commands ::odb::dbObstruction_destroy_kept] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_kept
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_kept $obstruction
  }
}
