# gemv_part constraints shared by the modes

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port groups
set data_inputs [get_ports {rst_n wt_valid wt_data[*] act_valid act_addr[*] act_data[*] \
                            cfg_start cfg_words[*] cfg_span[*] psum_credit bist_start}]
set data_outputs [get_ports {wt_credit psum_valid psum_data[*] bist_done bist_fail[*] bist_addr[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Drivers and loads
# The top's spine registers sit beside the pins and reach them through a
# buffer.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $data_inputs $test_inputs]
set_load 2 [concat $data_outputs $test_outputs]
