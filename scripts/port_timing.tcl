# LAYOUT AND PARASITICS
source flow/signoff_libraries.tcl
read_verilog $::env(CHE_NETLIST)
link_design che
read_spef $::env(CHE_SPEF)

# CONSTRAINTS
# The mode's sign-off SDC as it stands, with its drivers, loads and derates. Clock uncertainty is
# set to zero, because the chip applies its own to every path through the block's ports.
set ::clock_tree_built 1
source $::env(CHE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::worst_slack_cmd max

set stream [open $::env(CHE_PORT_TIMING) w]
puts $stream [join {figure port edge related load ps} \t]
proc row {figure port edge related load value} {
  puts $::stream [join [list $figure $port $edge $related $load [format %.4f $value]] \t]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc extreme {side values} {
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# DRIVE STEP
# OpenSTA puts the delay of an input's driving cell on the way from the port to the first cells of
# its net. The chip times its own driver, so every figure below counts from the end of that step,
# the arrival at the first cells. The few tenths of a femtofarad of wire from the pin to them go
# with the driver.
proc first_cells {port} {
  set loads {}
  set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  return $loads
}

proc drive_step {port edge side} {
  set origin [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
  set times {}
  foreach load [first_cells $port] {
    set at [get_property $load arrival_${side}_$edge]
    if {$at ni {INF -INF}} {
      lappend times $at
    }
  }
  if {![llength $times] || $origin in {INF -INF}} {
    return ""
  }
  return [expr {[extreme $side $times] - $origin}]
}

# CLOCKS
# The insertion delay runs from the end of the clock port's drive step to the register clock pins.
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set port_name [get_full_name [lindex [get_property $clock sources] 0]]
  set port [get_ports $port_name]
  dict set clock_ports $port_name $name
  set registers [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} {
    foreach side {min max} {
      set origin [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
      set step [drive_step $port $edge $side]
      dict set clock_step $name,$edge,$side $step
      set times {}
      foreach pin $registers {
        set at [get_property $pin arrival_${side}_$edge]
        if {$at ni {INF -INF}} {
          lappend times $at
        }
      }
      row drive_$side $port_name $edge $name - $step
      row insertion_$side $port_name $edge $name - [expr {[extreme $side $times] - $origin - $step}]
    }
  }
}

# INPUTS
# Setup is the time before the capturing edge at the clock pin by which the data must be at its own
# pin, and hold the time after that edge before which it must not change, each the worst over the
# registers and clock gates that the input reaches from one clock. An input whose paths end under
# set_max_delay is bounded, not clocked. Its figure is the slack left outside the block from the
# SDC's zero input delay.
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
proc total_capacitance {port} {
  set loads [first_cells $port]
  if {![llength $loads]} {
    return 0.0
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "port_timing: no total capacitance in the report of [get_full_name $port]"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# One search from every input gives the capturing clock of most of them, and a search of its own the
# rest. Setup and hold then follow from the slack and arrival at the input pin, which hold the worst
# path to every endpoint. An input that reaches registers of both clocks is searched clock by clock.
set captured {}
set bounded {}
proc capture {end} {
  set from [get_full_name [[[$end path] start_path] pin]]
  if {[$end is_path_delay]} {
    dict set ::bounded $from 1
  } elseif {[$end is_check]} {
    dict set ::captured $from [get_full_name [$end target_clk]] 1
  }
}
foreach side {max min} {
  foreach end [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    capture $end
  }
}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[dict exists $captured $name] || [dict exists $bounded $name]} continue
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      capture $end
    }
  }
}

proc input_row {name edge side clock start slack step} {
  set period [get_property [get_clocks $clock] period]
  if {$side eq "max"} {
    row setup $name $edge $clock - [expr {$period + [dict get $::clock_step $clock,rise,min] - ($start + $slack + $step)}]
  } else {
    row hold $name $edge $clock - [expr {$start - $slack + $step - [dict get $::clock_step $clock,rise,max]}]
  }
}

foreach port $data_inputs {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  row capacitance $name - - - [total_capacitance $port]
  if {[dict exists $bounded $name]} {
    foreach edge {rise fall} {
      row bounded $name $edge - - [get_property $pin slack_max_$edge]
    }
    continue
  }
  if {![dict exists $captured $name]} continue
  set clocks [dict keys [dict get $captured $name]]
  foreach edge {rise fall} {
    foreach side {max min} {
      set step [drive_step $port $edge $side]
      if {$step eq ""} continue
      if {[llength $clocks] == 1} {
        set slack [get_property $pin slack_${side}_$edge]
        set start [get_property $pin arrival_${side}_$edge]
        if {$slack in {INF -INF} || $start in {INF -INF}} continue
        input_row $name $edge $side [lindex $clocks 0] $start $slack $step
        continue
      }
      foreach clock $clocks {
        foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          input_row $name $edge $side $clock [ps [[[$end path] start_path] arrival]] [ps [$end slack]] $step
        }
      }
    }
  }
}

# OUTPUTS
# Clock-to-output runs from the end of the clock port's drive step to the output pin, through the
# block's own net to the pin and with the load on the pin, latest and earliest. It is read from the
# arrivals at the pin, one for each launching clock, and so also counts paths that the SDC's
# exceptions leave unchecked. Arrivals from an input are left out: the only inputs that reach an
# output without a register are the bounded ones. The loads are the models' table points
# and the midpoint of each step between them. The parasitics are read again after each load,
# because OpenSTA reduces a net with the load that it has at that time.
proc launches {pin edge side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } $tag -> source]} continue
    regexp { input (\S+) } $tag -> source
    set arrival [ps [$path arrival]]
    if {![dict exists $found $source] || ($side eq "max" ? $arrival > [dict get $found $source] : $arrival < [dict get $found $source])} {
      dict set found $source $arrival
    }
  }
  $paths finish
  return $found
}

set loads $::env(CHE_LOADS)
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(CHE_SPEF)
  sta::worst_slack_cmd max

  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [get_property $pin slew_${side}_$edge]
        dict for {source arrival} [launches $pin $edge $side] {
          if {[dict exists $clock_step $source,rise,$side]} {
            set edge_time [ps [[sta::find_clock $source] time rise]]
            row output_$side $name $edge $source $load [expr {$arrival - $edge_time - [dict get $clock_step $source,rise,$side]}]
            row slew_$side $name $edge $source $load $slew
          }
        }
      }
    }
  }
}
close $stream
puts "port_timing: [llength $data_inputs] inputs, [dict size $captured] clocked and [dict size $bounded] bounded, [llength [all_outputs]] outputs at [llength $loads] loads"
