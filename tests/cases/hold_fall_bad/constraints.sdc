# Hold fall bad case

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports data_in]
