# TREE BALANCE
# The tree builder balances the gated trees against the free one only coarsely, and registers on
# port paths must lie near the mean clock arrival. Each group of registers (the free tree of a
# clock and each clock gate's tree) whose mean latency at the slow corner lies more than 10 ps
# below the clock's mean gets delay buffers at its root: ahead of the free tree's first buffer,
# or ahead of the clock gate.
set delay_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set step 19.0
set delays 0
foreach clock {clk_core hclk} {
  set groups {}
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set root [che_root_of $net]
    # Only the registers of this clock: a gated tree belongs to the clock at its gate's input.
    set source $root
    if {$root ne $clock} {
      set driver [[$block findNet $root] getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate_clock [[$driver getInst] findITerm CLK]
      if {$gate_clock eq "NULL" || [che_root_of [$gate_clock getNet]] ne $clock} continue
    }
    dict lappend groups $root $arrival
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} continue
  set mean [expr {$total / $count}]
  dict for {root arrivals} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffers [expr {int(round(($mean - $group_mean) / $step))}]
    utl::info FLW 960 [format "cts: %s group %s, %d registers, mean %.1f ps against %.1f, %d delay buffers" \
      $clock $root [llength $arrivals] $group_mean $mean [expr {max($buffers, 0)}]]
    if {$mean - $group_mean < 10.0 || $buffers < 1} continue
    # The pin to delay: the clock gate's clock input, or the input of the free tree's first buffer.
    if {$root eq $clock} {
      set head [$block findNet ${clock}_regs]
      if {$head eq "NULL"} {
        utl::warn FLW 961 "cts: no net ${clock}_regs, the free tree of $clock is left as built"
        continue
      }
      set target [[[$head getFirstOutput] getInst] findITerm A]
    } else {
      set target [[[[$block findNet $root] getFirstOutput] getInst] findITerm CLK]
    }
    set net [$target getNet]
    lassign [che_xy $target] x y
    $target disconnect
    set input $net
    for {set i 0} {$i < $buffers} {incr i} {
      set buffer [odb::dbInst_create $block $delay_cell che_clock_delay_$delays]
      set output [odb::dbNet_create $block che_clock_delay_net_$delays]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr delays
    }
    $target connect $input
  }
}
estimate_parasitics -placement
