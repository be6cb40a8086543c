# Constraints of the flat timing case for the clock pin slew

# The period leaves the chain time enough, but the clock reaches both
# registers straight from its port with a 200 ps edge, so the slew at
# their clock pins is over the limit
create_clock -name clk -period 2000 [get_ports clk]
set_input_transition 200 [get_ports clk]
set_input_delay 300 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out*]
