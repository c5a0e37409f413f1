# Three faults: a misspelt port, a misspelt bus, and no output delays at all.
create_clock -name clk_core -period 941.18 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_input_delay -clock clk_core 380 [get_ports ms_valdi]
set_input_delay -clock clk_core 380 [get_ports {ms_dta[*]}]
