name,figure,value
bfe_copy,bench_copies_per_kcycle,1000
bfe_copy,bench_first_copy_cycles,16
bfe_copy,bench_first_copy_spread_cycles,0
bfe_copy,bench_headers_per_kcycle,665
bfe_copy,bench_loop_cycles,4
bfe_copy,bench_workload_from_ns,3058
bfe_copy,bench_workload_to_ns,8392
bfe_copy,cell_area_um2,2719.49
bfe_copy,core_area_um2,5054.59
bfe_copy,die_area_um2,5699.85
bfe_copy,excepted_endpoints,0
bfe_copy,exceptions,1
bfe_copy,hold_slack_ns,0.007322
bfe_copy,period_ns,0.889
bfe_copy,power_mw,7.13656
bfe_copy,setup_slack_ns,0.035825
bfe_copy,synth_cells,9639
bfe_copy,timed_endpoints,22938
bfe_copy,wire_length_um,107240
bfe_copy-1200,bench_copies_per_kcycle,1000
bfe_copy-1200,bench_first_copy_cycles,16
bfe_copy-1200,bench_first_copy_spread_cycles,0
bfe_copy-1200,bench_headers_per_kcycle,665
bfe_copy-1200,bench_loop_cycles,4
bfe_copy-1200,bench_workload_from_ns,2995
bfe_copy-1200,bench_workload_to_ns,7993
bfe_copy-1200,cell_area_um2,2755.21
bfe_copy-1200,core_area_um2,5054.59
bfe_copy-1200,die_area_um2,5699.85
bfe_copy-1200,excepted_endpoints,0
bfe_copy-1200,exceptions,1
bfe_copy-1200,hold_slack_ns,0.008364
bfe_copy-1200,period_ns,0.833
bfe_copy-1200,power_mw,7.68045
bfe_copy-1200,setup_slack_ns,0.054825
bfe_copy-1200,synth_cells,9640
bfe_copy-1200,timed_endpoints,22938
bfe_copy-1200,wire_length_um,111381
bfe_copy-compact,bench_copies_per_kcycle,1000
bfe_copy-compact,bench_first_copy_cycles,16
bfe_copy-compact,bench_first_copy_spread_cycles,0
bfe_copy-compact,bench_headers_per_kcycle,665
bfe_copy-compact,bench_loop_cycles,4
bfe_copy-compact,bench_workload_from_ns,3058
bfe_copy-compact,bench_workload_to_ns,8392
bfe_copy-compact,cell_area_um2,2694.75
bfe_copy-compact,core_area_um2,4303.32
bfe_copy-compact,die_area_um2,4875.55
bfe_copy-compact,excepted_endpoints,0
bfe_copy-compact,exceptions,1
bfe_copy-compact,hold_slack_ns,0.006135
bfe_copy-compact,period_ns,0.889
bfe_copy-compact,power_mw,5.99624
bfe_copy-compact,setup_slack_ns,0.03354
bfe_copy-compact,synth_cells,9652
bfe_copy-compact,timed_endpoints,22940
bfe_copy-compact,wire_length_um,115242
bfe_copy-lp,bench_copies_per_kcycle,1000
bfe_copy-lp,bench_first_copy_cycles,16
bfe_copy-lp,bench_first_copy_spread_cycles,0
bfe_copy-lp,bench_headers_per_kcycle,665
bfe_copy-lp,bench_loop_cycles,4
bfe_copy-lp,bench_workload_from_ns,3058
bfe_copy-lp,bench_workload_to_ns,8392
bfe_copy-lp,cell_area_um2,2746.74
bfe_copy-lp,core_area_um2,5054.59
bfe_copy-lp,die_area_um2,5699.85
bfe_copy-lp,excepted_endpoints,0
bfe_copy-lp,exceptions,1
bfe_copy-lp,hold_slack_ns,0.008936
bfe_copy-lp,period_ns,0.889
bfe_copy-lp,power_mw,6.16338
bfe_copy-lp,setup_slack_ns,0.032157
bfe_copy-lp,synth_cells,9652
bfe_copy-lp,timed_endpoints,22940
bfe_copy-lp,wire_length_um,109800
bfe_slice,bench_copies_per_kcycle,1000
bfe_slice,bench_first_copy_cycles,16
bfe_slice,bench_first_copy_spread_cycles,0
bfe_slice,bench_headers_per_kcycle,665
bfe_slice,bench_loop_cycles,4
bfe_slice,bench_workload_from_ns,3058
bfe_slice,bench_workload_to_ns,8392
bfe_slice,cell_area_um2,3048.43
bfe_slice,core_area_um2,11045.2
bfe_slice,die_area_um2,11712.9
bfe_slice,excepted_endpoints,0
bfe_slice,exceptions,1
bfe_slice,hold_slack_ns,0.008227
bfe_slice,period_ns,0.889
bfe_slice,power_mw,18.2123
bfe_slice,setup_slack_ns,0.039869
bfe_slice,synth_cells,12873
bfe_slice,timed_endpoints,25256
bfe_slice,wire_length_um,251157
bfe_slice-1200,bench_copies_per_kcycle,1000
bfe_slice-1200,bench_first_copy_cycles,16
bfe_slice-1200,bench_first_copy_spread_cycles,0
bfe_slice-1200,bench_headers_per_kcycle,665
bfe_slice-1200,bench_loop_cycles,4
bfe_slice-1200,bench_workload_from_ns,2995
bfe_slice-1200,bench_workload_to_ns,7993
bfe_slice-1200,cell_area_um2,3068.14
bfe_slice-1200,core_area_um2,11045.2
bfe_slice-1200,die_area_um2,11712.9
bfe_slice-1200,excepted_endpoints,0
bfe_slice-1200,exceptions,1
bfe_slice-1200,hold_slack_ns,0.007222
bfe_slice-1200,period_ns,0.833
bfe_slice-1200,power_mw,18.8926
bfe_slice-1200,setup_slack_ns,0.047288
bfe_slice-1200,synth_cells,12858
bfe_slice-1200,timed_endpoints,25256
bfe_slice-1200,wire_length_um,253562
bfe_slice-compact,bench_copies_per_kcycle,1000
bfe_slice-compact,bench_first_copy_cycles,16
bfe_slice-compact,bench_first_copy_spread_cycles,0
bfe_slice-compact,bench_headers_per_kcycle,665
bfe_slice-compact,bench_loop_cycles,4
bfe_slice-compact,bench_workload_from_ns,3058
bfe_slice-compact,bench_workload_to_ns,8392
bfe_slice-compact,cell_area_um2,3098.03
bfe_slice-compact,core_area_um2,9379.02
bfe_slice-compact,die_area_um2,9972.72
bfe_slice-compact,excepted_endpoints,0
bfe_slice-compact,exceptions,1
bfe_slice-compact,hold_slack_ns,0.004617
bfe_slice-compact,period_ns,0.889
bfe_slice-compact,power_mw,10.3114
bfe_slice-compact,setup_slack_ns,0.048864
bfe_slice-compact,synth_cells,13020
bfe_slice-compact,timed_endpoints,25262
bfe_slice-compact,wire_length_um,263331
bfe_slice-lp,bench_copies_per_kcycle,1000
bfe_slice-lp,bench_first_copy_cycles,16
bfe_slice-lp,bench_first_copy_spread_cycles,0
bfe_slice-lp,bench_headers_per_kcycle,665
bfe_slice-lp,bench_loop_cycles,4
bfe_slice-lp,bench_workload_from_ns,3058
bfe_slice-lp,bench_workload_to_ns,8392
bfe_slice-lp,cell_area_um2,3082.31
bfe_slice-lp,core_area_um2,11045.2
bfe_slice-lp,die_area_um2,11712.9
bfe_slice-lp,excepted_endpoints,0
bfe_slice-lp,exceptions,1
bfe_slice-lp,hold_slack_ns,0.005911
bfe_slice-lp,period_ns,0.889
bfe_slice-lp,power_mw,10.5419
bfe_slice-lp,setup_slack_ns,0.024577
bfe_slice-lp,synth_cells,13020
bfe_slice-lp,timed_endpoints,25262
bfe_slice-lp,wire_length_um,255727
bfe_slice-m256,bench_copies_per_kcycle,1000
bfe_slice-m256,bench_first_copy_cycles,16
bfe_slice-m256,bench_first_copy_spread_cycles,0
bfe_slice-m256,bench_headers_per_kcycle,665
bfe_slice-m256,bench_loop_cycles,4
bfe_slice-m256,bench_workload_from_ns,3058
bfe_slice-m256,bench_workload_to_ns,8392
bfe_slice-m256,cell_area_um2,3066.06
bfe_slice-m256,core_area_um2,11045.2
bfe_slice-m256,die_area_um2,11712.9
bfe_slice-m256,excepted_endpoints,0
bfe_slice-m256,exceptions,1
bfe_slice-m256,hold_slack_ns,0.005928
bfe_slice-m256,period_ns,0.889
bfe_slice-m256,power_mw,9.80442
bfe_slice-m256,setup_slack_ns,0.037109
bfe_slice-m256,synth_cells,12848
bfe_slice-m256,timed_endpoints,25240
bfe_slice-m256,wire_length_um,237226
bfe_top,bench_copies_per_kcycle,1000
bfe_top,bench_first_copy_cycles,16
bfe_top,bench_first_copy_spread_cycles,0
bfe_top,bench_headers_per_kcycle,665
bfe_top,bench_loop_cycles,4
bfe_top,bench_workload_from_ns,3058
bfe_top,bench_workload_to_ns,8392
bfe_top,cell_area_um2,2542.85
bfe_top,core_area_um2,65583.9
bfe_top,die_area_um2,65813.2
bfe_top,excepted_endpoints,460
bfe_top,exceptions,7
bfe_top,hold_slack_ns,0.007845
bfe_top,max_delays_ns,0.889
bfe_top,period_ns,0.889
bfe_top,power_mw,84.6724
bfe_top,setup_slack_ns,0.049424
bfe_top,synth_cells,10751
bfe_top,timed_endpoints,28159
bfe_top,wire_length_um,166625
bfe_top-1200,bench_copies_per_kcycle,1000
bfe_top-1200,bench_first_copy_cycles,16
bfe_top-1200,bench_first_copy_spread_cycles,0
bfe_top-1200,bench_headers_per_kcycle,665
bfe_top-1200,bench_loop_cycles,4
bfe_top-1200,bench_workload_from_ns,2995
bfe_top-1200,bench_workload_to_ns,7993
bfe_top-1200,cell_area_um2,2551.3
bfe_top-1200,core_area_um2,65583.9
bfe_top-1200,die_area_um2,65813.2
bfe_top-1200,excepted_endpoints,460
bfe_top-1200,exceptions,7
bfe_top-1200,hold_slack_ns,0.008734
bfe_top-1200,max_delays_ns,0.833
bfe_top-1200,period_ns,0.833
bfe_top-1200,power_mw,88.3798
bfe_top-1200,setup_slack_ns,0.048263
bfe_top-1200,synth_cells,10751
bfe_top-1200,timed_endpoints,28167
bfe_top-1200,wire_length_um,169394
bfe_top-1200-entry,bench_copies_per_kcycle,1000
bfe_top-1200-entry,bench_first_copy_cycles,16
bfe_top-1200-entry,bench_first_copy_spread_cycles,0
bfe_top-1200-entry,bench_headers_per_kcycle,665
bfe_top-1200-entry,bench_loop_cycles,4
bfe_top-1200-entry,bench_workload_from_ns,2995
bfe_top-1200-entry,bench_workload_to_ns,7993
bfe_top-1200-entry,cell_area_um2,2557.64
bfe_top-1200-entry,core_area_um2,65583.9
bfe_top-1200-entry,die_area_um2,65813.2
bfe_top-1200-entry,excepted_endpoints,468
bfe_top-1200-entry,exceptions,7
bfe_top-1200-entry,hold_slack_ns,0.005342
bfe_top-1200-entry,max_delays_ns,0.833
bfe_top-1200-entry,period_ns,0.833
bfe_top-1200-entry,power_mw,88.3877
bfe_top-1200-entry,setup_slack_ns,0.034493
bfe_top-1200-entry,synth_cells,10765
bfe_top-1200-entry,timed_endpoints,28167
bfe_top-1200-entry,wire_length_um,171251
bfe_top-compact,bench_copies_per_kcycle,1000
bfe_top-compact,bench_first_copy_cycles,16
bfe_top-compact,bench_first_copy_spread_cycles,0
bfe_top-compact,bench_headers_per_kcycle,665
bfe_top-compact,bench_loop_cycles,4
bfe_top-compact,bench_workload_from_ns,3058
bfe_top-compact,bench_workload_to_ns,8392
bfe_top-compact,cell_area_um2,2595.71
bfe_top-compact,core_area_um2,57047.5
bfe_top-compact,die_area_um2,57271.2
bfe_top-compact,excepted_endpoints,460
bfe_top-compact,exceptions,7
bfe_top-compact,hold_slack_ns,0.006908
bfe_top-compact,max_delays_ns,0.889
bfe_top-compact,period_ns,0.889
bfe_top-compact,power_mw,52.1379
bfe_top-compact,setup_slack_ns,0.031045
bfe_top-compact,synth_cells,10781
bfe_top-compact,timed_endpoints,28167
bfe_top-compact,wire_length_um,160754
bfe_top-compact-entry,bench_copies_per_kcycle,1000
bfe_top-compact-entry,bench_first_copy_cycles,16
bfe_top-compact-entry,bench_first_copy_spread_cycles,0
bfe_top-compact-entry,bench_headers_per_kcycle,665
bfe_top-compact-entry,bench_loop_cycles,4
bfe_top-compact-entry,bench_workload_from_ns,3058
bfe_top-compact-entry,bench_workload_to_ns,8392
bfe_top-compact-entry,cell_area_um2,2602.09
bfe_top-compact-entry,core_area_um2,57047.5
bfe_top-compact-entry,die_area_um2,57271.2
bfe_top-compact-entry,excepted_endpoints,468
bfe_top-compact-entry,exceptions,7
bfe_top-compact-entry,hold_slack_ns,0.006632
bfe_top-compact-entry,max_delays_ns,0.889
bfe_top-compact-entry,period_ns,0.889
bfe_top-compact-entry,power_mw,52.1454
bfe_top-compact-entry,setup_slack_ns,0.031024
bfe_top-compact-entry,synth_cells,10790
bfe_top-compact-entry,timed_endpoints,28167
bfe_top-compact-entry,wire_length_um,162479
bfe_top-eco,bench_copies_per_kcycle,1000
bfe_top-eco,bench_first_copy_cycles,16
bfe_top-eco,bench_first_copy_spread_cycles,0
bfe_top-eco,bench_headers_per_kcycle,665
bfe_top-eco,bench_loop_cycles,4
bfe_top-eco,bench_workload_from_ns,3058
bfe_top-eco,bench_workload_to_ns,8392
bfe_top-eco,cell_area_um2,2556.18
bfe_top-eco,core_area_um2,65583.9
bfe_top-eco,die_area_um2,65813.2
bfe_top-eco,excepted_endpoints,460
bfe_top-eco,exceptions,7
bfe_top-eco,hold_slack_ns,0.007784
bfe_top-eco,max_delays_ns,0.889
bfe_top-eco,period_ns,0.889
bfe_top-eco,power_mw,84.6958
bfe_top-eco,setup_slack_ns,0.049424
bfe_top-eco,synth_cells,10751
bfe_top-eco,timed_endpoints,28167
bfe_top-eco,wire_length_um,167492
bfe_top-entry,bench_copies_per_kcycle,1000
bfe_top-entry,bench_first_copy_cycles,16
bfe_top-entry,bench_first_copy_spread_cycles,0
bfe_top-entry,bench_headers_per_kcycle,665
bfe_top-entry,bench_loop_cycles,4
bfe_top-entry,bench_workload_from_ns,3058
bfe_top-entry,bench_workload_to_ns,8392
bfe_top-entry,cell_area_um2,2561.41
bfe_top-entry,core_area_um2,65583.9
bfe_top-entry,die_area_um2,65813.2
bfe_top-entry,excepted_endpoints,468
bfe_top-entry,exceptions,7
bfe_top-entry,hold_slack_ns,0.00672
bfe_top-entry,max_delays_ns,0.889
bfe_top-entry,period_ns,0.889
bfe_top-entry,power_mw,84.7026
bfe_top-entry,setup_slack_ns,0.038535
bfe_top-entry,synth_cells,10790
bfe_top-entry,timed_endpoints,28167
bfe_top-entry,wire_length_um,169048
bfe_top-lp,bench_copies_per_kcycle,1000
bfe_top-lp,bench_first_copy_cycles,16
bfe_top-lp,bench_first_copy_spread_cycles,0
bfe_top-lp,bench_headers_per_kcycle,665
bfe_top-lp,bench_loop_cycles,4
bfe_top-lp,bench_workload_from_ns,3058
bfe_top-lp,bench_workload_to_ns,8392
bfe_top-lp,cell_area_um2,2562
bfe_top-lp,core_area_um2,65583.9
bfe_top-lp,die_area_um2,65813.2
bfe_top-lp,excepted_endpoints,460
bfe_top-lp,exceptions,7
bfe_top-lp,hold_slack_ns,0.007884
bfe_top-lp,max_delays_ns,0.889
bfe_top-lp,period_ns,0.889
bfe_top-lp,power_mw,53.1773
bfe_top-lp,setup_slack_ns,0.046526
bfe_top-lp,synth_cells,10781
bfe_top-lp,timed_endpoints,28167
bfe_top-lp,wire_length_um,167991
bfe_top-lp-entry,bench_copies_per_kcycle,1000
bfe_top-lp-entry,bench_first_copy_cycles,16
bfe_top-lp-entry,bench_first_copy_spread_cycles,0
bfe_top-lp-entry,bench_headers_per_kcycle,665
bfe_top-lp-entry,bench_loop_cycles,4
bfe_top-lp-entry,bench_workload_from_ns,3058
bfe_top-lp-entry,bench_workload_to_ns,8392
bfe_top-lp-entry,cell_area_um2,2568.02
bfe_top-lp-entry,core_area_um2,65583.9
bfe_top-lp-entry,die_area_um2,65813.2
bfe_top-lp-entry,excepted_endpoints,468
bfe_top-lp-entry,exceptions,7
bfe_top-lp-entry,hold_slack_ns,0.006774
bfe_top-lp-entry,max_delays_ns,0.889
bfe_top-lp-entry,period_ns,0.889
bfe_top-lp-entry,power_mw,53.1831
bfe_top-lp-entry,setup_slack_ns,0.024417
bfe_top-lp-entry,synth_cells,10790
bfe_top-lp-entry,timed_endpoints,28167
bfe_top-lp-entry,wire_length_um,169614
bfe_top-m256,bench_copies_per_kcycle,1000
bfe_top-m256,bench_first_copy_cycles,16
bfe_top-m256,bench_first_copy_spread_cycles,0
bfe_top-m256,bench_headers_per_kcycle,665
bfe_top-m256,bench_loop_cycles,4
bfe_top-m256,bench_workload_from_ns,3058
bfe_top-m256,bench_workload_to_ns,8392
bfe_top-m256,cell_area_um2,2577.39
bfe_top-m256,core_area_um2,65583.9
bfe_top-m256,die_area_um2,65813.2
bfe_top-m256,excepted_endpoints,460
bfe_top-m256,exceptions,7
bfe_top-m256,hold_slack_ns,0.005952
bfe_top-m256,max_delays_ns,0.889
bfe_top-m256,period_ns,0.889
bfe_top-m256,power_mw,50.2816
bfe_top-m256,setup_slack_ns,0.04585
bfe_top-m256,synth_cells,10781
bfe_top-m256,timed_endpoints,28167
bfe_top-m256,wire_length_um,163067
bfe_top-m256-entry,bench_copies_per_kcycle,1000
bfe_top-m256-entry,bench_first_copy_cycles,16
bfe_top-m256-entry,bench_first_copy_spread_cycles,0
bfe_top-m256-entry,bench_headers_per_kcycle,665
bfe_top-m256-entry,bench_loop_cycles,4
bfe_top-m256-entry,bench_workload_from_ns,3058
bfe_top-m256-entry,bench_workload_to_ns,8392
bfe_top-m256-entry,cell_area_um2,2583.11
bfe_top-m256-entry,core_area_um2,65583.9
bfe_top-m256-entry,die_area_um2,65813.2
bfe_top-m256-entry,excepted_endpoints,468
bfe_top-m256-entry,exceptions,7
bfe_top-m256-entry,hold_slack_ns,0.002732
bfe_top-m256-entry,max_delays_ns,0.889
bfe_top-m256-entry,period_ns,0.889
bfe_top-m256-entry,power_mw,50.2893
bfe_top-m256-entry,setup_slack_ns,0.029458
bfe_top-m256-entry,synth_cells,10790
bfe_top-m256-entry,timed_endpoints,28167
bfe_top-m256-entry,wire_length_um,164760
bfe_top-metal,bench_copies_per_kcycle,1000
bfe_top-metal,bench_first_copy_cycles,16
bfe_top-metal,bench_first_copy_spread_cycles,0
bfe_top-metal,bench_headers_per_kcycle,665
bfe_top-metal,bench_loop_cycles,4
bfe_top-metal,bench_workload_from_ns,3058
bfe_top-metal,bench_workload_to_ns,8392
bfe_top-metal,cell_area_um2,2556.18
bfe_top-metal,core_area_um2,65583.9
bfe_top-metal,die_area_um2,65813.2
bfe_top-metal,excepted_endpoints,460
bfe_top-metal,exceptions,7
bfe_top-metal,hold_slack_ns,0.007781
bfe_top-metal,max_delays_ns,0.889
bfe_top-metal,period_ns,0.889
bfe_top-metal,power_mw,84.6963
bfe_top-metal,setup_slack_ns,0.049424
bfe_top-metal,synth_cells,10781
bfe_top-metal,timed_endpoints,28167
bfe_top-metal,wire_length_um,167661
