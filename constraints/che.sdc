# CLOCKS
create_clock -name clk_core -period 941.18 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# CLOCK SLEW
# Every pin of both trees, at every corner. scripts/clock_slew measures it on the final layout.
set_max_transition 60 -clock_path [get_clocks {clk_core hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so its own delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# MINISLOT STREAM
set_input_delay {*}$core_edge -max 380 [get_ports {ms_valid ms_data[*] ms_desc[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {ms_valid ms_data[*] ms_desc[*]}]
set_output_delay {*}$core_edge -max 380 [get_ports ms_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ms_ready]

# FIRST-PASS COEFFICIENT STREAM
set_input_delay {*}$core_edge -max 470 [get_ports {fc_valid fc_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {fc_valid fc_data[*]}]
set_output_delay {*}$core_edge -max 470 [get_ports fc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fc_ready]

# DECISION STREAM
set_output_delay {*}$core_edge -max 425 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core_edge -max 425 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]

# REFINED COEFFICIENT STREAM
set_output_delay {*}$core_edge -max 520 [get_ports {rc_valid rc_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {rc_valid rc_data[*]}]
set_input_delay {*}$core_edge -max 520 [get_ports rc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rc_ready]

# AHB-LITE
set_input_delay {*}$bus_edge -max 1000 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus_edge -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$bus_edge -max 1000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$bus_edge -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# SCAN PORTS
# Chains 0 to 14 run on clk_core and chain 15 on hclk. Each port gets 40% of its clock's period.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
}
set_input_delay {*}$core_edge -max 376.47 [get_ports $core_chains]
set_input_delay {*}$core_edge -min 0 [get_ports $core_chains]
set_output_delay {*}$core_edge -max 376.47 [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$core_edge -min 0 [get_ports [string map {scan_in scan_out} $core_chains]]
set_input_delay {*}$bus_edge -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_edge -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[15]}]

# CROSSINGS BETWEEN HCLK AND CLK_CORE
# The clocks are asynchronous and every crossing goes through che_sync or a register held stable
# by a synchronized handshake, so each path is bounded by one clk_core period instead of a clock
# relation.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Same bound for the acknowledge and snapshot paths back to the bus side.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# A hold check between unrelated clocks has no meaning, and the synchronizers absorb any skew.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Likewise from the core side to the bus side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ASYNCHRONOUS INPUTS
# The arrival at each pin is taken as the ideal edge of the clock it mostly serves, so that the
# bound below has a start. No clock launches these inputs, so no tree latency is added to them.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n test_mode scan_en}]
set_input_delay 0 -clock hclk [get_ports hresetn]
# The resets assert at any time and are released through che_reset_sync, and test_mode and scan_en
# are static in functional operation, so each is bounded by one clk_core period from the pin.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports {rst_core_n hresetn test_mode scan_en}]
# No clock launches these inputs, so a hold check has no reference.
set_false_path -hold -from [get_ports {rst_core_n hresetn test_mode scan_en}]
