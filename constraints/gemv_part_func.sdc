# gemv_part functional mode

set clk_period 943
source constraints/gemv_part_common.sdc

# The flow sets GEMV_TEST_PINS_FREE and leaves the test pins free, because the
# resizer builds no buffer tree on a held scan_en and repairs no hold on the
# chains. Sign-off reads the case analysis.
if {![info exists ::env(GEMV_TEST_PINS_FREE)]} {
  # Test logic is off in functional use
  set_case_analysis 0 [get_ports test_mode]
  # Scan is off in functional use
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets
# The top's spine registers launch no earlier than 14 ps after the mean clock
# arrival at the partition's registers, on the derated FF bound at wt_data,
# so the data inputs take 10 ps as their earliest arrival.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 377 [concat $data_inputs $test_inputs]
set_input_delay {*}$outside -min 10 $data_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 377 [concat $data_outputs $test_outputs]
set_output_delay {*}$outside -min 0 [concat $data_outputs $test_outputs]
