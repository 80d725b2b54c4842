name,figure,value
kokopo_pdcch,bench_demod_cycles,1430
kokopo_pdcch,bench_demod_lanes,1
kokopo_pdcch,bench_turnaround_cycles,3
kokopo_pdcch,cell_area_um2,11570.7
kokopo_pdcch,core_area_um2,26095.8
kokopo_pdcch,demod_fixed_cycles,-298
kokopo_pdcch,die_area_um2,27210.8
kokopo_pdcch,excepted_endpoints,0
kokopo_pdcch,exceptions,2
kokopo_pdcch,hold_slack_ns,0.009861
kokopo_pdcch,period_ns,0.943
kokopo_pdcch,power_mw,59.1059
kokopo_pdcch,setup_slack_ns,0.015481
kokopo_pdcch,synth_cells,65107
kokopo_pdcch,timed_endpoints,60894
kokopo_pdcch,wire_length_um,519586
kokopo_pdcch_1200,bench_demod_cycles,1430
kokopo_pdcch_1200,bench_demod_lanes,1
kokopo_pdcch_1200,bench_turnaround_cycles,3
kokopo_pdcch_1200,cell_area_um2,11729.4
kokopo_pdcch_1200,core_area_um2,26095.8
kokopo_pdcch_1200,demod_fixed_cycles,-298
kokopo_pdcch_1200,die_area_um2,27210.8
kokopo_pdcch_1200,excepted_endpoints,0
kokopo_pdcch_1200,exceptions,2
kokopo_pdcch_1200,hold_slack_ns,0.010583
kokopo_pdcch_1200,period_ns,0.833
kokopo_pdcch_1200,power_mw,67.0651
kokopo_pdcch_1200,setup_slack_ns,0.014879
kokopo_pdcch_1200,synth_cells,64668
kokopo_pdcch_1200,timed_endpoints,61626
kokopo_pdcch_1200,wire_length_um,530824
kokopo_pdcch_1200_1_6,bench_demod_cycles,1430
kokopo_pdcch_1200_1_6,bench_demod_lanes,1
kokopo_pdcch_1200_1_6,bench_turnaround_cycles,3
kokopo_pdcch_1200_1_6,cell_area_um2,11677.5
kokopo_pdcch_1200_1_6,core_area_um2,26095.8
kokopo_pdcch_1200_1_6,demod_fixed_cycles,-298
kokopo_pdcch_1200_1_6,die_area_um2,27210.8
kokopo_pdcch_1200_1_6,excepted_endpoints,0
kokopo_pdcch_1200_1_6,exceptions,2
kokopo_pdcch_1200_1_6,hold_slack_ns,0.005424
kokopo_pdcch_1200_1_6,period_ns,0.833
kokopo_pdcch_1200_1_6,power_mw,66.9817
kokopo_pdcch_1200_1_6,setup_slack_ns,0.017886
kokopo_pdcch_1200_1_6,synth_cells,64109
kokopo_pdcch_1200_1_6,timed_endpoints,61578
kokopo_pdcch_1200_1_6,wire_length_um,529264
kokopo_pdcch_1200_1_7,bench_demod_cycles,1430
kokopo_pdcch_1200_1_7,bench_demod_lanes,1
kokopo_pdcch_1200_1_7,bench_turnaround_cycles,3
kokopo_pdcch_1200_1_7,cell_area_um2,11835
kokopo_pdcch_1200_1_7,core_area_um2,26095.8
kokopo_pdcch_1200_1_7,demod_fixed_cycles,-298
kokopo_pdcch_1200_1_7,die_area_um2,27210.8
kokopo_pdcch_1200_1_7,excepted_endpoints,0
kokopo_pdcch_1200_1_7,exceptions,2
kokopo_pdcch_1200_1_7,hold_slack_ns,0.005137
kokopo_pdcch_1200_1_7,period_ns,0.833
kokopo_pdcch_1200_1_7,power_mw,67.1712
kokopo_pdcch_1200_1_7,setup_slack_ns,0.016914
kokopo_pdcch_1200_1_7,synth_cells,66286
kokopo_pdcch_1200_1_7,timed_endpoints,61612
kokopo_pdcch_1200_1_7,wire_length_um,530609
kokopo_pdcch_1200_1_8,bench_demod_cycles,1430
kokopo_pdcch_1200_1_8,bench_demod_lanes,1
kokopo_pdcch_1200_1_8,bench_turnaround_cycles,3
kokopo_pdcch_1200_1_8,cell_area_um2,11879.5
kokopo_pdcch_1200_1_8,core_area_um2,26095.8
kokopo_pdcch_1200_1_8,demod_fixed_cycles,-298
kokopo_pdcch_1200_1_8,die_area_um2,27210.8
kokopo_pdcch_1200_1_8,excepted_endpoints,0
kokopo_pdcch_1200_1_8,exceptions,2
kokopo_pdcch_1200_1_8,hold_slack_ns,0.007445
kokopo_pdcch_1200_1_8,period_ns,0.833
kokopo_pdcch_1200_1_8,power_mw,67.0701
kokopo_pdcch_1200_1_8,setup_slack_ns,0.018002
kokopo_pdcch_1200_1_8,synth_cells,66286
kokopo_pdcch_1200_1_8,timed_endpoints,61612
kokopo_pdcch_1200_1_8,wire_length_um,535404
kokopo_pdcch_1_6,bench_demod_cycles,1430
kokopo_pdcch_1_6,bench_demod_lanes,1
kokopo_pdcch_1_6,bench_turnaround_cycles,3
kokopo_pdcch_1_6,cell_area_um2,11943.8
kokopo_pdcch_1_6,core_area_um2,26095.8
kokopo_pdcch_1_6,demod_fixed_cycles,-298
kokopo_pdcch_1_6,die_area_um2,27210.8
kokopo_pdcch_1_6,excepted_endpoints,0
kokopo_pdcch_1_6,exceptions,2
kokopo_pdcch_1_6,hold_slack_ns,0.010785
kokopo_pdcch_1_6,period_ns,0.943
kokopo_pdcch_1_6,power_mw,59.1471
kokopo_pdcch_1_6,setup_slack_ns,0.015297
kokopo_pdcch_1_6,synth_cells,67053
kokopo_pdcch_1_6,timed_endpoints,61578
kokopo_pdcch_1_6,wire_length_um,536408
kokopo_pdcch_1_7,bench_demod_cycles,1430
kokopo_pdcch_1_7,bench_demod_lanes,1
kokopo_pdcch_1_7,bench_turnaround_cycles,3
kokopo_pdcch_1_7,cell_area_um2,11805.1
kokopo_pdcch_1_7,core_area_um2,26095.8
kokopo_pdcch_1_7,demod_fixed_cycles,-298
kokopo_pdcch_1_7,die_area_um2,27210.8
kokopo_pdcch_1_7,excepted_endpoints,0
kokopo_pdcch_1_7,exceptions,2
kokopo_pdcch_1_7,hold_slack_ns,0.005234
kokopo_pdcch_1_7,period_ns,0.943
kokopo_pdcch_1_7,power_mw,59.1994
kokopo_pdcch_1_7,setup_slack_ns,0.018451
kokopo_pdcch_1_7,synth_cells,65514
kokopo_pdcch_1_7,timed_endpoints,61612
kokopo_pdcch_1_7,wire_length_um,538002
kokopo_pdcch_compact,bench_demod_cycles,1430
kokopo_pdcch_compact,bench_demod_lanes,1
kokopo_pdcch_compact,bench_turnaround_cycles,3
kokopo_pdcch_compact,cell_area_um2,11780.9
kokopo_pdcch_compact,core_area_um2,23802
kokopo_pdcch_compact,demod_fixed_cycles,-298
kokopo_pdcch_compact,die_area_um2,24466.9
kokopo_pdcch_compact,excepted_endpoints,0
kokopo_pdcch_compact,exceptions,2
kokopo_pdcch_compact,hold_slack_ns,0.004291
kokopo_pdcch_compact,period_ns,0.943
kokopo_pdcch_compact,power_mw,59.0475
kokopo_pdcch_compact,setup_slack_ns,0.013954
kokopo_pdcch_compact,synth_cells,65742
kokopo_pdcch_compact,timed_endpoints,61626
kokopo_pdcch_compact,wire_length_um,499894
kokopo_pdcch_compact_1_6,bench_demod_cycles,1430
kokopo_pdcch_compact_1_6,bench_demod_lanes,1
kokopo_pdcch_compact_1_6,bench_turnaround_cycles,3
kokopo_pdcch_compact_1_6,cell_area_um2,11891
kokopo_pdcch_compact_1_6,core_area_um2,23802
kokopo_pdcch_compact_1_6,demod_fixed_cycles,-298
kokopo_pdcch_compact_1_6,die_area_um2,24466.9
kokopo_pdcch_compact_1_6,excepted_endpoints,0
kokopo_pdcch_compact_1_6,exceptions,2
kokopo_pdcch_compact_1_6,hold_slack_ns,0.00395
kokopo_pdcch_compact_1_6,period_ns,0.943
kokopo_pdcch_compact_1_6,power_mw,59.2093
kokopo_pdcch_compact_1_6,setup_slack_ns,0.020339
kokopo_pdcch_compact_1_6,synth_cells,67053
kokopo_pdcch_compact_1_6,timed_endpoints,61578
kokopo_pdcch_compact_1_6,wire_length_um,505740
kokopo_pdcch_compact_1_7,bench_demod_cycles,1430
kokopo_pdcch_compact_1_7,bench_demod_lanes,1
kokopo_pdcch_compact_1_7,bench_turnaround_cycles,3
kokopo_pdcch_compact_1_7,cell_area_um2,11832.2
kokopo_pdcch_compact_1_7,core_area_um2,23802
kokopo_pdcch_compact_1_7,demod_fixed_cycles,-298
kokopo_pdcch_compact_1_7,die_area_um2,24466.9
kokopo_pdcch_compact_1_7,excepted_endpoints,0
kokopo_pdcch_compact_1_7,exceptions,2
kokopo_pdcch_compact_1_7,hold_slack_ns,0.007232
kokopo_pdcch_compact_1_7,period_ns,0.943
kokopo_pdcch_compact_1_7,power_mw,59.1955
kokopo_pdcch_compact_1_7,setup_slack_ns,0.017356
kokopo_pdcch_compact_1_7,synth_cells,65514
kokopo_pdcch_compact_1_7,timed_endpoints,61612
kokopo_pdcch_compact_1_7,wire_length_um,506399
kokopo_pdcch_compact_1_8,bench_demod_cycles,1430
kokopo_pdcch_compact_1_8,bench_demod_lanes,1
kokopo_pdcch_compact_1_8,bench_turnaround_cycles,3
kokopo_pdcch_compact_1_8,cell_area_um2,11832.2
kokopo_pdcch_compact_1_8,core_area_um2,23802
kokopo_pdcch_compact_1_8,demod_fixed_cycles,-298
kokopo_pdcch_compact_1_8,die_area_um2,24466.9
kokopo_pdcch_compact_1_8,excepted_endpoints,0
kokopo_pdcch_compact_1_8,exceptions,2
kokopo_pdcch_compact_1_8,hold_slack_ns,0.007232
kokopo_pdcch_compact_1_8,period_ns,0.943
kokopo_pdcch_compact_1_8,power_mw,59.1947
kokopo_pdcch_compact_1_8,setup_slack_ns,0.017356
kokopo_pdcch_compact_1_8,synth_cells,65514
kokopo_pdcch_compact_1_8,timed_endpoints,61612
kokopo_pdcch_compact_1_8,wire_length_um,506399
kokopo_pdcch_eco,bench_demod_cycles,1430
kokopo_pdcch_eco,bench_demod_lanes,1
kokopo_pdcch_eco,bench_turnaround_cycles,3
kokopo_pdcch_eco,cell_area_um2,11727.6
kokopo_pdcch_eco,core_area_um2,26095.8
kokopo_pdcch_eco,demod_fixed_cycles,-298
kokopo_pdcch_eco,die_area_um2,27210.8
kokopo_pdcch_eco,excepted_endpoints,0
kokopo_pdcch_eco,exceptions,2
kokopo_pdcch_eco,hold_slack_ns,0.00401
kokopo_pdcch_eco,period_ns,0.943
kokopo_pdcch_eco,power_mw,59.203
kokopo_pdcch_eco,setup_slack_ns,0.025983
kokopo_pdcch_eco,synth_cells,78235
kokopo_pdcch_eco,timed_endpoints,61638
kokopo_pdcch_eco,wire_length_um,536463
kokopo_pdcch_metal,bench_demod_cycles,1430
kokopo_pdcch_metal,bench_demod_lanes,1
kokopo_pdcch_metal,bench_turnaround_cycles,3
kokopo_pdcch_metal,cell_area_um2,11858.8
kokopo_pdcch_metal,core_area_um2,26095.8
kokopo_pdcch_metal,demod_fixed_cycles,-298
kokopo_pdcch_metal,die_area_um2,27210.8
kokopo_pdcch_metal,excepted_endpoints,0
kokopo_pdcch_metal,exceptions,2
kokopo_pdcch_metal,hold_slack_ns,0.007351
kokopo_pdcch_metal,period_ns,0.943
kokopo_pdcch_metal,power_mw,59.2061
kokopo_pdcch_metal,setup_slack_ns,0.026714
kokopo_pdcch_metal,synth_cells,75283
kokopo_pdcch_metal,timed_endpoints,61638
kokopo_pdcch_metal,wire_length_um,542838
kokopo_pdcch_spares,bench_demod_cycles,1430
kokopo_pdcch_spares,bench_demod_lanes,1
kokopo_pdcch_spares,bench_turnaround_cycles,3
kokopo_pdcch_spares,cell_area_um2,11858.8
kokopo_pdcch_spares,core_area_um2,26095.8
kokopo_pdcch_spares,demod_fixed_cycles,-298
kokopo_pdcch_spares,die_area_um2,27210.8
kokopo_pdcch_spares,excepted_endpoints,0
kokopo_pdcch_spares,exceptions,2
kokopo_pdcch_spares,hold_slack_ns,0.005692
kokopo_pdcch_spares,period_ns,0.943
kokopo_pdcch_spares,power_mw,59.206
kokopo_pdcch_spares,setup_slack_ns,0.026714
kokopo_pdcch_spares,synth_cells,75283
kokopo_pdcch_spares,timed_endpoints,61638
kokopo_pdcch_spares,wire_length_um,542773
