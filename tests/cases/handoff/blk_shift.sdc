create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 4000 [get_ports data_in]
