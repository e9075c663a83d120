# Clock of the slice kept virtual

# Leave clk without a clock, so that its activity comes from the dumps and a
# dump with clk held low draws leakage alone.
create_clock -name virtual -period 1000
set_input_delay -clock virtual 100 [get_ports d]
set_output_delay -clock virtual 100 [get_ports q]
