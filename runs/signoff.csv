name,figure,value
kokopo_pdcch,bench_demod_cycles,1430
kokopo_pdcch,bench_demod_lanes,1
kokopo_pdcch,bench_turnaround_cycles,3
kokopo_pdcch,cell_area_um2,11768.5
kokopo_pdcch,core_area_um2,26095.8
kokopo_pdcch,demod_fixed_cycles,-298
kokopo_pdcch,die_area_um2,27210.8
kokopo_pdcch,excepted_endpoints,0
kokopo_pdcch,exceptions,2
kokopo_pdcch,hold_slack_ns,0.015692
kokopo_pdcch,period_ns,0.943
kokopo_pdcch,power_mw,60.9355
kokopo_pdcch,setup_slack_ns,0.041575
kokopo_pdcch,synth_cells,65005
kokopo_pdcch,timed_endpoints,60876
kokopo_pdcch,wire_length_um,511051
