# Constraints of the flat timing case for the timer's setup check

# The period leaves the chain time enough, but data_in has no input delay
# and no set_max_delay, so the paths from it are not timed
create_clock -name clk -period 2000 [get_ports clk]
set_output_delay 0 -clock clk [get_ports data_out*]
