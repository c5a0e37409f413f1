# Settings of the ECO stage on the routed database (flow/eco.tcl), in ps. The stage reruns when
# this file changes.
# make finish takes the ECO's database when CHE_ECO_ENABLED is 1, else the routed database.
export CHE_ECO_ENABLED = 1
# On the routed layout of run 11 the flow's extraction read hold 1 to 2 ps worse than the sign-off
# command's on the two endpoints that missed, so a margin of 3 ps covers them. Setup keeps 10 ps at
# the slow corner, the flow's setup margin and more.
export CHE_ECO_HOLD_MARGIN = 3
export CHE_ECO_SETUP_MARGIN = 10
