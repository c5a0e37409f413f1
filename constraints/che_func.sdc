# MODE
# Both test inputs hold their functional values. The flow reads che.sdc without these two lines, so
# that it also times and repairs the scan paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/che.sdc
