run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
01_first_placement,place,45.2,0.0,24.4,,,20226,01_first_placement.rst
02_scan_enable_tree,place,64.0,0.0,23.8,0,,20280,02_constant_inputs.rst
03_test_mode_tree,place,56.0,0.0,22.4,,,20278,02_constant_inputs.rst
04_stock_adder_map,place,-606.0,-39750.9,24.4,,,20227,03_synthesis_mapping.rst
05_fifo_depth_8,place,100.1,0.0,23.0,0,,20270,04_fifo_depth_8.rst
06_repair_after_placement,place,100.1,0.0,21.1,,,20304,04_fifo_depth_8.rst
07_fifo_depth_10,place,66.4,0.0,23.3,,,20881,05_fifo_depth_10.rst
08_slew_margin,place,80.7,0.0,23.4,0,,20890,05_fifo_depth_10.rst
09_scan_chains,scan,-24.8,-49.1,-2.5,,,20894,06_scan_chains.rst
10_leaf_balance,cts,,,,,,,07_clock_trees.rst
11_moving_target,cts,,,,,,21885,07_clock_trees.rst
12_fixed_target,cts,,,,,,21553,07_clock_trees.rst
13_macros_on_tap,cts,,,,,,21670,07_clock_trees.rst
14_fifo_depth_10_tree,cts,9.7,0.0,4.6,,,22252,07_clock_trees.rst
15_grt_stock_layers,route,-20.8,-27.5,2.3,0,,20988,04_global_route_layers.rst
16_grt_chosen_layers,route,-19.0,-41.6,5.7,0,,20988,04_global_route_layers.rst
17_standin_tree_route,route,7.4,0.0,-4.5,0,1856,21136,08_first_route.rst
18_project_tree_route,route,8.4,0.0,9.8,0,62,22362,09_route_project_tree.rst
19_clean_route,route,115.9,0.0,-64.2,0,0,22378,10_clean_route.rst
20_eco_first_try,eco,25.7,0.0,-1.6,0,702,22378,11_eco_and_first_signoff.rst
21_first_signoff,signoff,25.7,0.0,-69.0,0,0,22378,11_eco_and_first_signoff.rst
22_flow_timing,route,25.7,0.0,-1.6,,,,12_flow_timing.rst
23_views,views,25.7,0.0,-69.0,,,,18_views.rst
24_power_grid,grid,,,,,,,16_power_grid.rst
25_eco_stage,eco,25.7,0.0,-69.4,,,,17_eco_stage.rst
26_quarter_tree_cts,cts,7.4,0.0,4.8,,,21681,13_clock_tree.rst
27_rebuilt_route,route,26.1,0.0,-2.3,0,0,21713,13_clock_tree.rst
28_eco_rebuilt,eco,26.1,0.0,10.0,0,736,,17_eco_stage.rst
29_rebuilt_signoff,signoff,33.1,0.0,-2.3,0,0,,19_rebuilt_signoff.rst
30_eco_full_groute,eco,12.3,0.0,-2.0,0,0,,17_eco_stage.rst
31_eco_signoff,signoff,26.6,0.0,-0.8,0,4,,19_rebuilt_signoff.rst
32_release_route,route,26.1,0.0,-2.3,0,0,21713,20_eco_margins.rst
33_eco_clock_wires_kept,eco_failed,33.1,0.0,10.0,0,,,20_eco_margins.rst
34_eco_every_wire,eco_failed,-74.8,,1.1,0,0,,20_eco_margins.rst
35_route_14_threads,route,26.1,0.0,-2.3,0,0,21713,21_eco_run_and_signoff.rst
36_eco_signoff,signoff,27.3,0.0,0.04,0,2,,21_eco_run_and_signoff.rst
37_eco_m6_patch_signoff,signoff,27.3,0.0,0.04,0,0,,21_eco_run_and_signoff.rst
38_clean_make_signoff_stopped,final,33.1,,-2.3,0,0,21713,22_clean_signoff_run.rst
39_clock_layers_grt_probe,route,,,,0,,,23_clock_tree_fourth_attempt.rst
40_clock_layers_eco_only_grt,eco_failed,6.8,,-13.0,0,,,23_clock_tree_fourth_attempt.rst
41_clock_layers_grt,route,5.3,0.0,10.0,0,,21725,23_clock_tree_fourth_attempt.rst
42_clock_fourth_attempt_route,route,24.7,,1.3,0,0,,23_clock_tree_fourth_attempt.rst
43_clock_fourth_attempt_eco,eco,20.3,,-2.4,0,0,,23_clock_tree_fourth_attempt.rst
44_clock_fourth_attempt_signoff,signoff,20.3,,-2.4,0,6,,23_clock_tree_fourth_attempt.rst
45_release_make_signoff,signoff,27.3,0.0,0.04,0,0,,24_release_run.rst
46_clock_gate_clones_grt,route,6.6,0.0,10.0,0,,21674,25_clock_tree_fifth_attempt.rst
47_clock_gate_clones_route,route,21.6,,-0.9,0,0,21674,25_clock_tree_fifth_attempt.rst
48_clock_gate_clones_eco,eco,19.2,,0.1,0,0,,25_clock_tree_fifth_attempt.rst
49_clock_gate_clones_signoff,signoff,,,-0.36,0,0,,25_clock_tree_fifth_attempt.rst
50_eco_reroute_margins_eco,eco,25.9,0.0,1.3,0,0,,26_eco_reroute_margins.rst
51_eco_reroute_margins_signoff,signoff,25.9,,1.343,0,,,26_eco_reroute_margins.rst
52_release_1_1_make_signoff,signoff,25.9,0.0,1.343,0,0,,27_release_run.rst
53_hold_eco_trial_incremental,eco,,,,,1722,,28_hold_eco_trial.rst
54_hold_eco_trial_held,eco,,,,,0,,28_hold_eco_trial.rst
55_hold_eco_stage_vias_0_ohm,hold_eco,25.4,,9.97,,,,29_hold_eco_stage.rst
56_hold_eco_stage,hold_eco,26.3,,9.582,,,,29_hold_eco_stage.rst
57_release_1_2_make_signoff,signoff,26.3,,9.582,,18,8650,30_release_run.rst
58_hold_eco_supplies,hold_eco,,,9.58,,,,31_hold_eco_supplies.rst
59_hold_eco_rule_check_failed_release_layout,hold_eco,,,,,18,,32_hold_eco_rules.rst
60_hold_eco_release_held_nets,hold_eco,,,,,22,,32_hold_eco_rules.rst
61_hold_eco_routing_blockages,hold_eco,,,,,3,,32_hold_eco_rules.rst
62_hold_eco_keep_held_nets_routed,hold_eco,26.3,,9.58,,0,,32_hold_eco_rules.rst
63_release_1_2_make_signoff,signoff,26.3,,9.582,,0,8650,33_release_run.rst
64_hold_eco_selftest_stops,hold_eco,,,,,7,,34_hold_eco_stops.rst
65_hold_eco_data_path_fix_floor_450,hold_eco,,,10.03,,,,34_hold_eco_stops.rst
66_hold_eco_rebuild_fe33ff4_make_signoff,signoff,26.3,,9.582,,0,8650,34_hold_eco_stops.rst
67_release_2_0_first_tree_1decd06,global_route,5.1,0.0,9.7,0,,20342,35_one_entry_buffer.rst
68_release_2_0_gate_quarters_19c8e2e,cts,7.9,0.0,4.8,,,20342,35_one_entry_buffer.rst
69_release_2_0_global_route_19c8e2e,global_route,4.6,0.0,10.0,0,,21047,35_one_entry_buffer.rst
70_release_2_0_make_signoff_19c8e2e,hold_eco,-17.1,,4.9,,0,,36_release_run.rst
71_release_2_0_base_eco_setup_margins_b67faaf,eco,9.7,,3.6,,0,,36_release_run.rst
72_release_2_0_dev_signoff_b67faaf,signoff,9.7,,10.0,,0,,36_release_run.rst
73_release_2_0_port_faults_cts_20b1023,cts,10.2,0.0,3.9,,,,38_release_run.rst
74_release_2_0_port_faults_global_route_20b1023,global_route,8.4,0.0,10.0,0,,,38_release_run.rst
75_release_2_0_port_faults_base_eco_20b1023,eco,25.2,,7.5,,0,,38_release_run.rst
76_release_2_0_port_faults_hold_eco_20b1023,hold_eco,25.2,,9.64,,0,,38_release_run.rst
77_release_2_0_make_signoff_6b61cdc,signoff,25.2,,9.639,,0,8020,38_release_run.rst
78_release_2_1_cts_a5b7d11,cts,5.7,0.0,4.6,,,,39_core_reset_release.rst
79_release_2_1_global_route_a5b7d11,global_route,5.2,0.0,10.0,0,,,39_core_reset_release.rst
80_release_2_1_base_eco_a5b7d11,eco,14.2,,4.7,,0,,39_core_reset_release.rst
81_release_2_1_hold_eco_cf11984,hold_eco,21.58,,9.47,,0,,39_core_reset_release.rst
82_release_2_1_make_signoff_cf11984,signoff,21.6,,9.473,,0,8046,39_core_reset_release.rst
83_kit_rules_global_route_beec08a,global_route,5.1,0.0,10.0,0,,,40_kit_rules.rst
84_kit_rules_detailed_route_beec08a,route,-7.3,,2.1,,0,,40_kit_rules.rst
85_kit_rules_base_eco_beec08a,eco,26.6,,-3.6,,0,,40_kit_rules.rst
86_held_route_places_to_avoid_trial,hold_eco,,,,,0,,41_hold_avoid.rst
87_make_signoff_5b71a59_landings,signoff,26.6,,9.366,,1938,8036,41_hold_avoid.rst
88_make_signoff_3d88b14,signoff,26.6,,9.347,,8197,8036,41_hold_avoid.rst
