# Musala-GEMV top, functional mode

# Core and AXI4-Lite clocks.
# The SoC divides aclk from clk and aligns their edges, so both are port clocks timed as related, not a generated divider.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]

# Functional use holds the test controls low, so the clock muxes pass clk and aclk.
# The flow sets GEMV_TEST_PINS_FREE and leaves them free, because the resizer builds no buffer tree on a held scan_en
# and repairs no hold on the shift paths.
if {![info exists ::env(GEMV_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  # Shift is off in functional use
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/gemv_top_common.sdc

# Allow for the 20 ps of port skew between clk and aclk on paths between them
set_clock_uncertainty -setup 50 -from clk -to aclk
set_clock_uncertainty -setup 50 -from aclk -to clk
set_clock_uncertainty -hold 28 -from clk -to aclk
set_clock_uncertainty -hold 28 -from aclk -to clk

# Weight and activation streams
set core [at_mean_arrival clk]
set stream_in [get_ports {w_valid w_data[*] act_valid act_data[*]}]
set stream_out [get_ports {w_ready act_ready}]
set_input_delay {*}$core -max 377 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 377 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Result stream
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# AXI4-Lite slave and the interrupt
set axi [at_mean_arrival aclk]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi -max 850 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 850 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Scan chain ends get a nominal delay here, so that the timer starts and ends paths on them
set_output_delay -clock clk 0 [get_ports {scan_out[*]}]
# Chain 80 holds the aclk flops, so its ends count against aclk, to avoid an unbounded clk to aclk step at its first flop
set_output_delay -clock aclk 0 [get_ports {scan_out[80]}]
set shift_only_in [get_ports {scan_in[*]}]
if {![info exists ::env(GEMV_TEST_PINS_FREE)]} {
  set_input_delay -clock clk 0 [get_ports {scan_in[*]}]
  set_input_delay -clock aclk 0 [get_ports {scan_in[80]}]
} else {
  set through_chain_in {}
  for {set chain 0} {$chain < 80} {incr chain} {
    lappend through_chain_in "scan_in\[$chain\]"
  }
  set own_chain_in {}
  for {set chain 81} {$chain < 96} {incr chain} {
    lappend own_chain_in "scan_in\[$chain\]"
  }
  set_input_delay -clock clk 0 [get_ports $through_chain_in]
  set shift_only_in [get_ports $through_chain_in]

  # Time hold on the own chain inputs while the flow runs, so that its hold repair gives them the delay that shift needs.
  # They get 25 ps below the other ports' minimum, because shift reaches the same flops through scan_clk's own input.
  # Their delays count from the mean arrival only, because the SDC is read twice and OpenSTA can't replace a delay with a reference pin.
  set_input_delay {*}$core -max 0 [get_ports $own_chain_in]
  set_input_delay {*}$core -min -25 [get_ports $own_chain_in]
  set_input_delay {*}$axi -max 0 [get_ports {scan_in[80]}]
  set_input_delay {*}$axi -min -25 [get_ports {scan_in[80]}]
  # Shift data has a whole scan_clk period to settle, so func times no setup on the own chain inputs
  set_false_path -setup -from [get_ports [concat $own_chain_in {scan_in[80]}]]
}
# Scan data moves only in shift, which times these ports against scan_clk
set_false_path -from $shift_only_in
# Chain outputs toggle with functional data here, and nothing outside samples them
set_false_path -to [get_ports {scan_out[*]}]
