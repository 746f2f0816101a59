# gemv_part scan shift mode

# The clock pin carries scan_clk at 100 MHz in this mode.
set clk_period 10000
source constraints/gemv_part_common.sdc

# Shift with the test clock selected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [concat $data_inputs $test_inputs]
set_input_delay {*}$outside -min 0 [concat $data_inputs $test_inputs]
set_output_delay {*}$outside -max 4000 [concat $data_outputs $test_outputs]
set_output_delay {*}$outside -min 0 [concat $data_outputs $test_outputs]
