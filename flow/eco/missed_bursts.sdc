create_clock -name clk -period 7.04 [get_ports clk]
