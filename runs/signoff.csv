name,figure,value
kokopo_pdcch,bench_demod_cycles,1430
kokopo_pdcch,bench_demod_lanes,1
kokopo_pdcch,bench_turnaround_cycles,3
kokopo_pdcch,cell_area_um2,11790
kokopo_pdcch,core_area_um2,26095.8
kokopo_pdcch,demod_fixed_cycles,-298
kokopo_pdcch,die_area_um2,27548.9
kokopo_pdcch,excepted_endpoints,0
kokopo_pdcch,exceptions,2
kokopo_pdcch,hold_slack_ns,0.011558
kokopo_pdcch,period_ns,0.943
kokopo_pdcch,power_mw,60.6765
kokopo_pdcch,setup_slack_ns,0.019343
kokopo_pdcch,synth_cells,64501
kokopo_pdcch,timed_endpoints,60708
kokopo_pdcch,wire_length_um,499367
