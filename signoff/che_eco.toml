include = "signoff/che.limits.toml"
design = "eco/design.json"

[files]
synth = "build/flow/results/asap7/che/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/che/eco/6_final.odb"
gds = "build/flow/results/asap7/che/eco/6_final.gds"

# FROZEN LAYOUT
# The ECO edits release 1.1's final database (eco/response.tcl). The two response flops are
# replaced by flops of another master under the resynthesized netlist's names, so the placement
# and the clock tree lose the two old flops and the tree gains the two new ones at the same places.
[frozen]
start = "build/flow/results/asap7/che/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regbank.hreadyout$_SDFFE_PN1P_", "u_regbank.hresp$_SDFFE_PN0P_", "u_regbank.hreadyout$_DFFE_PN1P_", "u_regbank.hresp$_DFFE_PN0P_"]
reason = "the two response flops of the register bank become flops with an asynchronous set and clear, DFFASRHQNx1, which has another master and no scan input, and take the names that synthesis of the patched RTL gives them"

# ECO PLAN
# Two flops replaced, a scan mux ahead of each, one scan-enable inverter and one tie cell, and the
# twelve nets on those cells and on the reset buffer's output routed again (doc/eco.rst).
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/che_shift.sdc"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into chains after global placement, and the ECO's two response flops take their chain through an AO22 mux; scan_en low selects the functional input"

# MACROS
[[macro]]
name = "fakeram_256x64"

# POWER
# Bumps of 16 um at a 50 um pitch, VDD and VSS alternating, each feeding the M9 straps under it.
# make power-sources prints these lines for the placed outline, and the floorplan check fails
# when a point no longer lies on an M9 strap of its net.
[power]
sources.VDD = [["M9", 120.040, 125.000], ["M9", 120.040, 25.000], ["M9", 125.640, 125.000], ["M9", 125.640, 25.000], ["M9", 131.240, 125.000], ["M9", 131.240, 25.000], ["M9", 170.440, 75.000], ["M9", 176.040, 75.000], ["M9", 181.640, 75.000], ["M9", 19.240, 125.000], ["M9", 19.240, 25.000], ["M9", 220.840, 125.000], ["M9", 220.840, 25.000], ["M9", 226.440, 125.000], ["M9", 226.440, 25.000], ["M9", 232.040, 125.000], ["M9", 232.040, 25.000], ["M9", 24.840, 125.000], ["M9", 24.840, 25.000], ["M9", 271.240, 75.000], ["M9", 276.840, 75.000], ["M9", 282.440, 75.000], ["M9", 30.440, 125.000], ["M9", 30.440, 25.000], ["M9", 69.640, 75.000], ["M9", 75.240, 75.000], ["M9", 80.840, 75.000]]
sources.VSS = [["M9", 117.240, 75.000], ["M9", 122.840, 75.000], ["M9", 128.440, 75.000], ["M9", 167.640, 125.000], ["M9", 167.640, 25.000], ["M9", 173.240, 125.000], ["M9", 173.240, 25.000], ["M9", 178.840, 125.000], ["M9", 178.840, 25.000], ["M9", 218.040, 75.000], ["M9", 22.040, 75.000], ["M9", 223.640, 75.000], ["M9", 229.240, 75.000], ["M9", 268.440, 125.000], ["M9", 268.440, 25.000], ["M9", 27.640, 75.000], ["M9", 274.040, 125.000], ["M9", 274.040, 25.000], ["M9", 279.640, 125.000], ["M9", 279.640, 25.000], ["M9", 72.440, 125.000], ["M9", 72.440, 25.000], ["M9", 78.040, 125.000], ["M9", 78.040, 25.000]]

# CROSSINGS, FUNCTIONAL MODE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.load_request*", "u_config_cdc.count_request*"]
stages = 3
reason = "toggle requests from the register bank, each through three che_sync stages (u_request_sync) on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.load_ack*", "u_config_cdc.count_ack*"]
stages = 3
reason = "toggle acknowledges from the core, each through three che_sync stages (u_ack_sync) on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.load_set*"]
reason = "the configuration set is held on hclk while its load request is outstanding, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.count_index*"]
reason = "the counter select is held on hclk while its read request is outstanding, and the core takes its snapshot only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.counter_value*"]
reason = "the counter snapshot is held on clk_core until the next request, and the register bank reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regbank.hreadyout*", "u_regbank.hresp*"]
modes = ["func"]
reason = "the pin sets and clears the two response flops of the register bank asynchronously, so that hreadyout and hresp are idle from the fall of a bus reset (AHB-Lite, section on reset); the release can meet an hclk edge, and make eco-proofs (reset_release_async) proves that they hold 1 and OKAY after the release edge and until the synchronized reset ends whichever value they take there, given that the master drives IDLE while hresetn is low and that hresetn stays low for at least 4 hclk cycles (interface specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts at any time and is released through its own che_reset_sync (u_core_reset_sync, u_host_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2*", "u_host_reset_sync.stage2*"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain through a che_reset_sync of its own (u_config_cdc.u_core_reset_host, u_config_cdc.u_host_reset_core), so the crossing resets as a pair"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has bits there (TAPS uses 8:0 and 24:16, the others at most 8:0), and unused bits are ignored on writes"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY, and NONSEQ and SEQ are served alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ms_desc[3]", "ms_desc[7]", "ms_desc[16]", "ms_desc[17]", "ms_desc[18]", "ms_desc[19]", "ms_desc[20]", "ms_desc[21]", "ms_desc[22]", "ms_desc[23]", "ms_desc[24]", "ms_desc[25]", "ms_desc[26]", "ms_desc[27]", "ms_desc[28]", "ms_desc[29]", "ms_desc[30]", "ms_desc[31]"]
reason = "reserved descriptor bits, which the specification ignores"
