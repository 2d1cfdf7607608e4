# One weak driver on a 100 um leaf, against the flow's clock-path limit
create_clock -name clk -period 889 [get_ports clk]
set_max_transition -clock_path 60 [get_clocks clk]
