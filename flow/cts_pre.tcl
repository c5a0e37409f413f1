# BEFORE THE CLOCK TREE
# The channels between facing macros are released for hold buffers, the macros' clock pins are
# taken off the clock nets so that the tree builder makes no macro tree (cts_post.tcl hangs them on
# the register tree), and clock wires are estimated on M5, the layer that the tree is routed on.
source $::env(PROJECT_DIR)/flow/release_channels.tcl

set block [ord::get_db_block]
set ::che_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "cts: macro [$inst getName] has no clock net"
  }
  lappend ::che_macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 952 "cts: [llength $::che_macro_clocks] macro clock pins taken off the tree"

# Resistance and capacitance per um of M5, from the platform's layer table.
set_wire_rc -clock -layer M5
