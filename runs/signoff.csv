name,figure,value
beam_refine,bench_report_cycles,4661
beam_refine,bench_snapshot_cycles,128
beam_refine,cell_area_um2,15205.2
beam_refine,core_area_um2,34537.5
beam_refine,die_area_um2,35527.8
beam_refine,excepted_endpoints,182
beam_refine,exceptions,13
beam_refine,hold_slack_ns,-0.171174
beam_refine,max_delays_ns,4.941
beam_refine,period_ns,0.941
beam_refine,power_mw,85.24
beam_refine,setup_slack_ns,0.013869
beam_refine,synth_cells,100223
beam_refine,timed_endpoints,60172
beam_refine,wire_length_um,520608
