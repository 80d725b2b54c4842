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
