run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01_first_synthesis,1_synth,,,,,,13450,108535
02_power_grid_m1_m8_m9,2_4_floorplan_pdn failed,,,,,,,
03_first_placement,3_3_place_gp,-0.223,-108.8,-0.009,,,16063,126052
04_synthesis_script_speed,3_3_place_gp,-0.201,-64.6,-0.005,0,,14568,108599
04_synthesis_script_area,3_3_place_gp,-0.204,-108.0,0.002,,,13713,101228
05_legalization,3_3_place_gp,-0.201,-87.8,-0.011,,,14563,108612
05_legalization,3_5_place_dp,-0.202,-92.5,-0.006,,,14577,108688
06_yosys_part_select,rtl,,,,,,,
07_setup_repair,3_3_place_gp,-0.134,-98.2,-0.010,,,13866,101488
07_setup_repair,3_5_place_dp,-0.130,-97.1,-0.002,,,13881,101572
07_setup_repair,3_6_place_repaired,-0.000,-0.000,,,,13886,101581
08_port_logic,3_3_place_gp,-0.076,-0.2,-0.011,,,13849,100939
08_port_logic,3_5_place_dp,-0.075,-0.2,-0.003,,,13862,101015
08_port_logic,3_6_place_repaired,0.000,0.000,,,,13863,101016
10_project_scripts,3_6_place_repaired,,,,,,,
11_first_full_pass,4_1_cts,0.000,0.000,0.0097,,,,
11_first_full_pass,5_1_grt,0.003,,0.010,0,,,
11_first_full_pass,6_final (sign-off before the ECO),0.0058,0,-0.0065,0,174,14450,103834
11_first_full_pass,6_final (sign-off after the ECO),0.0061,0,0.0030,0,174,14450,103834
15_handoff_views,views of 6_final,,,,,,,
12_rtl_comparison,1_synth,,,,,,12820,99458
13_clock_tree,4_1_cts (placement parasitics),0.0059,0,0.0098,,,14166,99893
14_eco_insertion,6_final (sign-off routing/lvs/slack after the insertion ECO),0.0069,0,0.0033,0,,,
16_power_grid,5_1_grt of run 11 with the grid rebuilt (drop estimate),,,,,,,
17_closure,4_1_cts (placement parasitics),-0.0038,-0.0038,0.0063,,,,
17_closure,5_1_grt (global-route parasitics),-0.0118,-0.0118,,0,,,
17_closure,5_2_route,,,,0,0,,
17_closure,6_final (sign-off run 17),0.0100,0,-0.0129,0,0,14209,100271
18_closure_eco,6_final (sign-off run 18, SIGNOFF PASS),0.0100,0,0.0010,0,0,14225,100497
19_release_1_0,6_final (signoff --release, SIGNOFF PASS),0.0100,0,0.0010,0,0,14225,100497
20_mutant_proofs,rtl (make proofs),,,,,,,
21_reset_crossing_proof,rtl (make proofs),,,,,,,
22_clean_checkout,6_final (make signoff from an empty build folder; SIGNOFF PASS; databases equal to run 18),0.0100,0,0.0010,0,0,14225,100497
23_scan_enable_timing,6_final (signoff --only timing; shift with scan_en timed; layout of run 22),0.0100,0,0.0010,0,0,14225,100497
24_release_1_1,6_final (signoff --release, SIGNOFF PASS; make handoff from a clean checkout; layout of run 22),0.0100,0,0.0010,0,0,14225,100497
25_clean_checkout_1_1,6_final (make signoff from an empty build folder on 939dfde; SIGNOFF PASS; databases equal to run 22),0.0100,0,0.0010,0,0,14225,100497
26_response_eco,6_final of the variant eco (six attempts; frozen 7 of 7; goals failed: nets_rerouted 80 then 13 against 12),0.0100,0,0.0010,0,0,14225,100501
27_release_1_2,6_final (make signoff on 724fe04: che SIGNOFF PASS; che_eco 28 passed with goals failed on nets_rerouted 13; frozen layout rebuilt from an empty folder equal to run 22),0.0100,0,0.0010,0,0,14225,100501
28_release_1_2_signoff,6_final (make signoff on b38e28e: che SIGNOFF PASS 29; che_eco SIGNOFF PASS 29 with nets_rerouted 12 against 12; new cells placed clear of frozen wires and routed with every other net held; frozen layout rebuilt from an empty folder equal to run 22),0.0100,0,0.0010,0,0,14225,100501
