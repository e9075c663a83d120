# Clock of the late slice by mode

set period [expr {$::env(SIGNOFF_MODE) eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
