source constraints/func.sdc

# a port that the design does not have
set_input_delay -clock core_clk -max 1.0 [get_ports loc_in_bogus]
