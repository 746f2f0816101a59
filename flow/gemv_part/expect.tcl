# gemv_part floorplan targets

# Utilization starts at 52%. Scan, port buffers and repair add up to about
# ten points by the end of placement.
set expect(utilization) {0.47 0.64}

# Keep-out around each bank, as cut by the tap step
set expect(halo) 2.0

set expect(pin_edge) south
set expect(pin_layers) {M3 M5}
set expect(max_routing_layer) M6

# Macro orientation by the half of the core that holds it
set expect(macro_master) fakeram_256x64
set expect(macro_count) 4
set expect(west_orient) MY
set expect(east_orient) R0

set expect(scan_chains) 20
set expect(scan_max) 300

# A chain's first and last flops lie this far from the spine edge at most,
# as a fraction of the core height
set expect(scan_end_depth) 0.35
