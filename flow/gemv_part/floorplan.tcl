# gemv_part floorplan hook

# Swap in scan flops before the grid and placement see the netlist
source $::env(PROJECT_ROOT)/flow/lib/scan_swap.tcl
