# MODELS
foreach lib $::env(CHE_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(CHE_MAX)
read_liberty -min $::env(CHE_MIN)
read_verilog tests/cases/model_top/chip.v
link_design chip

# CONSTRAINTS
# A propagated clock: with an ideal one OpenSTA takes the models' clock-tree-path arcs as the
# block's own latency and moves every arc by them.
create_clock -name clk -period 941.18 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_load 5 [get_ports q]

# ARCS AS THE CHIP READS THEM
# The clock-to-output of dec_data[5] is its arrival at the block's pin, since the clock arrives at
# the block's clock pin at 0. The input's slacks show the setup and hold of ms_data[0].
proc arcs {label} {
  sta::worst_slack_cmd max
  set output [get_pins u_che/dec_data[5]]
  set input [get_pins u_che/ms_data[0]]
  set late [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
  set early [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])}]
  puts [format "model_top: %-18s dec_data\[5\] latest %.2f ps, earliest %.2f ps; ms_data\[0\] setup slack %.2f ps, hold slack %.2f ps" \
    $label $late $early [get_property $input slack_max] [get_property $input slack_min]]
}

arcs "no derate"
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
arcs "chip derate"
set_timing_derate -early 1.0 -cell_delay [get_cells u_che]
set_timing_derate -late 1.0 -cell_delay [get_cells u_che]
arcs "block left at 1.0"
report_checks -to [get_ports q] -path_delay min_max -digits 2
