create_clock -name clk -period 847 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay -clock clk 340 [get_ports data_in]
