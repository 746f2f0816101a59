# Clock-path slew limit that the clock buffer can't meet

create_clock -name clk -period 943 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data]
set_output_delay 0 -clock clk [get_ports result]

# Ten ps is below what a BUFx2 gives into sixteen clock pins
set_max_transition -clock_path 10 [get_clocks clk]
