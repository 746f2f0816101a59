# Late address into an SRAM macro

create_clock -name clk -period 400 [get_ports clk]
set_input_delay 0 -clock clk [get_ports start]
set_output_delay 0 -clock clk [get_ports result]
