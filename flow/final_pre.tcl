# FINAL REPORT
# M8 and M9 carry only the power mesh and have no resistance in the platform's layer table, which
# stops the drop analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
