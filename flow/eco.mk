# Settings of the ECO stage on the routed database (flow/eco.tcl), in ps. The stage reruns when
# this file changes. The hold margin covers the difference between the flow's extraction and the
# sign-off command's, which was up to 15 ps on the first routed layout. The delay cell is the
# one the flow's own hold repair uses.
export CHE_ECO_HOLD_MARGIN = 10
export CHE_ECO_SETUP_MARGIN = 0
export CHE_ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
