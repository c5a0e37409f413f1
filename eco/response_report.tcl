# The response paths in mode func at one corner, on a final database with the parasitics of the
# sign-off run that judged it: before the ECO on the frozen layout, after it on the ECO's.
source flow/signoff_libraries.tcl
read_db $::env(CHE_ODB)
read_spef $::env(CHE_SPEF)
set ::clock_tree_built 1
source $::env(CHE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::worst_slack_cmd max

set flops [get_cells {u_regbank.hreadyout$* u_regbank.hresp$*}]
puts "response: $::env(CHE_LABEL), [llength $flops] response flops: [lmap flop $flops {get_full_name $flop}]"

# NEXT STATE AND SCAN
foreach flop $flops {
  set data [get_pins -of_objects $flop -filter "direction == input && name != CLK"]
  foreach delay {max min} {
    report_checks -path_delay $delay -to $data -format end -digits 1 -group_path_count 10 -endpoint_path_count 1
  }
}

# OUTPUTS
foreach delay {max min} {
  report_checks -path_delay $delay -to [get_ports {hreadyout hresp}] -format end -digits 1 \
    -group_path_count 4 -endpoint_path_count 2
}

# FROM THE RESET PIN
# The path from hresetn to each output, with its arrival at the pin. OpenSTA leaves the arcs from a
# flop's asynchronous set and clear to its output out by default, and with them this path, so they
# are enabled here.
set sta_preset_clear_arcs_enabled 1
foreach port {hreadyout hresp} {
  report_checks -path_delay max -from [get_ports hresetn] -to [get_ports $port] -digits 1 \
    -fields {slew cap input_pins} -unconstrained
}
report_checks -path_delay max -from [get_ports hresetn] -to $flops -format end -digits 1 -group_path_count 10 \
  -unconstrained
