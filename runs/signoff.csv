name,figure,value
beam_refine,bench_report_cycles,4663
beam_refine,bench_snapshot_cycles,128
beam_refine,cell_area_um2,15096.8
beam_refine,core_area_um2,35278.9
beam_refine,die_area_um2,36279.7
beam_refine,excepted_endpoints,348
beam_refine,exceptions,17
beam_refine,hold_slack_ns,0.012344
beam_refine,max_delays_ns,14.941
beam_refine,period_ns,0.941
beam_refine,power_mw,87.6805
beam_refine,setup_slack_ns,0.013252
beam_refine,synth_cells,103212
beam_refine,timed_endpoints,64572
beam_refine,wire_length_um,525359
beam_refine-eco,bench_report_cycles,4663
beam_refine-eco,bench_snapshot_cycles,128
beam_refine-eco,cell_area_um2,15682.7
beam_refine-eco,core_area_um2,35278.9
beam_refine-eco,die_area_um2,36279.7
beam_refine-eco,excepted_endpoints,348
beam_refine-eco,exceptions,17
beam_refine-eco,hold_slack_ns,0.01202
beam_refine-eco,max_delays_ns,14.941
beam_refine-eco,period_ns,0.941
beam_refine-eco,power_mw,87.6918
beam_refine-eco,setup_slack_ns,0.013199
beam_refine-eco,synth_cells,102686
beam_refine-eco,timed_endpoints,64316
beam_refine-eco,wire_length_um,517501
