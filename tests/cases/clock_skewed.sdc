# Clocks of the skewed tree case

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]
