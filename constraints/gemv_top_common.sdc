# Musala-GEMV top, shared constraints

# Uncertainty on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The core reset is asynchronous and enters a plain two-flop synchronizer on clk.
# Bound its path to one clk period, which keeps the synchronizer near its pin and the reset latency at two edges.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# No hold check, because the launch is unrelated to clk and the synchronizer absorbs a change near the edge
set_false_path -hold -from [get_ports rst_n]

# The AXI4-Lite reset is asynchronous and enters a plain two-flop synchronizer on aclk.
# Bound its path to one aclk period, for the same reason as the core reset.
set_max_delay 1886 -ignore_clock_latency -from [get_ports aresetn]
# No hold check, because the launch is unrelated to aclk and the synchronizer absorbs a change near the edge
set_false_path -hold -from [get_ports aresetn]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
