# MODE
# Test mode with the reset synchronizers bypassed. scan_en is left free, so that both the shift
# (scan_en high, every clock gate open) and the capture cycle (scan_en low) are timed at the shift
# clocks.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# CLOCK SLEW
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

# SCAN PORTS
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
}
set_input_delay {*}$core_edge -max 3000 [get_ports $core_chains]
set_input_delay {*}$core_edge -min 0 [get_ports $core_chains]
set_output_delay {*}$core_edge -max 3000 [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$core_edge -min 0 [get_ports [string map {scan_in scan_out} $core_chains]]
set_input_delay {*}$bus_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it is timed against each
# shift clock with the shift budget.
set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$bus_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$bus_edge -min 0 -add_delay [get_ports scan_en]

# STREAM PORTS
set core_inputs [get_ports {ms_valid ms_data[*] ms_desc[*] fc_valid fc_data[*] dec_ready rc_ready}]
set core_outputs [get_ports {ms_ready fc_ready dec_valid dec_data[*] rc_valid rc_data[*]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AHB-LITE
set_input_delay {*}$bus_edge -max 3000 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus_edge -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$bus_edge -max 3000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$bus_edge -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# CROSSINGS BETWEEN HCLK AND CLK_CORE
# Shift never crosses, because each chain stays on its own clock. The functional crossings between
# registers are still timed at the shift clocks, so they keep the functional bound of one clk_core
# period. The bound starts at the registers and not at the clock, so that scan_en keeps the shift
# budget on its way to the registers of the other clock.
set_max_delay 941.18 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk_core]
# Same bound for the paths back to the bus side.
set_max_delay 941.18 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks hclk]
# A hold check between unrelated clocks has no meaning, and the synchronizers absorb any skew.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Likewise from the core side to the bus side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# RESETS
# Scan shift runs with both resets released. With test_mode high each reset reaches its registers
# straight from the pin (che_reset_sync), so a low reset during a shift would clear the chains; the
# test program holds rst_core_n and hresetn high through every shift, as the scan shift simulation
# (tests/scanshift) does. Their paths are bounded in mode func.
set_case_analysis 1 [get_ports {rst_core_n hresetn}]
