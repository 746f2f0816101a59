# Musala-GEMV top, scan shift mode

# Scan clock on its own pin
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Test mode selects scan_clk on both clock muxes
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/gemv_top_common.sdc

# Scan chain ends, and every other port that the shift mode times, against scan_clk
set shift [at_mean_arrival scan_clk]
set shift_in [get_ports -filter "direction == input" {w_* act_* res_* s_axi_* scan_in[*]}]
set shift_out [all_outputs]
set_input_delay {*}$shift -max 4000 $shift_in
set_input_delay {*}$shift -min 0 $shift_in
set_output_delay {*}$shift -max 4000 $shift_out
set_output_delay {*}$shift -min 0 $shift_out
