# gemv_part memory BIST mode

set clk_period 943
source constraints/gemv_part_common.sdc

# Scan is off during BIST
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST select (active in the BIST controller) at 1 so that every
# collar is timed on its BIST path. The register maps to a flop whose only
# output is QN, so its pin reads 0.
set bist_select [get_pins -of_objects [get_cells -hierarchical *u_bist_ctrl.active*] -filter "direction == output"]
if {[llength $bist_select] != 1} {
    error "mbist: expected one BIST select register, found [llength $bist_select]"
}
set_case_analysis 0 $bist_select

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
