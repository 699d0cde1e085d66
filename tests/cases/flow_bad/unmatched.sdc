# Deliberately wrong: a port the tile does not have
set_input_delay 1.0 -clock clk [get_ports smp_data*]
