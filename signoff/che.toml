include = "signoff/che.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/che/base/1_2_yosys.v"
odb = "build/flow/results/asap7/che/base/6_final.odb"
gds = "build/flow/results/asap7/che/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into chains after global placement; scan_en low selects the functional input"

# MACROS
[[macro]]
name = "fakeram_256x64"

# POWER
# Bumps of 16 um at a 50 um pitch, VDD and VSS alternating, each feeding the M9 straps under it.
# make power-sources prints these lines for the placed outline, and the floorplan check fails
# when a point no longer lies on an M9 strap of its net.
[power]
sources.VDD = [["M9", 118.640, 125.000], ["M9", 118.640, 25.000], ["M9", 129.440, 125.000], ["M9", 129.440, 25.000], ["M9", 172.640, 75.000], ["M9", 21.440, 125.000], ["M9", 21.440, 25.000], ["M9", 226.640, 125.000], ["M9", 226.640, 25.000], ["M9", 269.840, 75.000], ["M9", 280.640, 75.000], ["M9", 32.240, 125.000], ["M9", 32.240, 25.000], ["M9", 75.440, 75.000]]
sources.VSS = [["M9", 124.040, 75.000], ["M9", 167.240, 125.000], ["M9", 167.240, 25.000], ["M9", 178.040, 125.000], ["M9", 178.040, 25.000], ["M9", 221.240, 75.000], ["M9", 232.040, 75.000], ["M9", 26.840, 75.000], ["M9", 275.240, 125.000], ["M9", 275.240, 25.000], ["M9", 70.040, 125.000], ["M9", 70.040, 25.000], ["M9", 80.840, 125.000], ["M9", 80.840, 25.000]]
