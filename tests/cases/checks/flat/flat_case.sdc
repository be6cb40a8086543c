# Constraints of the flat timing case

# The clock is far shorter than the inverter chain, so setup must fail
create_clock -name clk -period 100 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out*]
