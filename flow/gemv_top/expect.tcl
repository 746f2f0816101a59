# gemv_top floorplan targets

# Partitions fill most of the die, so cells and macros over the core's bounding box land near three quarters
set expect(utilization) {0.66 0.82}

# Keep-out around each partition, as cut by the tap step
set expect(halo) 2.0

set expect(max_routing_layer) M7
set expect(supply_layer) M9
set expect(pin_layers) {M4 M5 M6 M7}

# Partitions in two rows about the spine
set expect(macro_master) gemv_part
set expect(macro_count) 4
set expect(north_orient) R0
set expect(south_orient) MX

# Every channel between partitions, and between a partition and the die edge
set expect(max_channel) 12.0
set expect(spine_height) {30.0 40.0}

# The die is a rectangle less its northeast corner
set expect(die_vertices) 6

# Edges by port pattern: notch_west and notch_south face the notch, south is the east column's south edge
set expect(pin_edges) {
  w_*       {notch_west notch_south}
  act_*     notch_west
  res_*     south
  s_axi_*   east
  irq       east
  clk       east
  aclk      east
  rst_n     east
  aresetn   east
  scan_*    east
  test_mode east
}

# Chains 0 to 79 pass through to the partitions and 80 to 95 are the top's own
set expect(scan_chains) 16
set expect(scan_max) 300
