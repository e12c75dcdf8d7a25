name,figure,value
gsf_fitter,bench_arrival_mtracks_per_s,21.5369
gsf_fitter,bench_cycles,4898
gsf_fitter,bench_mtracks_per_s,23.5073
gsf_fitter,bench_offered_mtracks_per_s,21.3703
gsf_fitter,bench_stall_share,0.5327
gsf_fitter,cell_area_um2,8332.19
gsf_fitter,core_area_um2,73668.1
gsf_fitter,die_area_um2,74878.4
gsf_fitter,excepted_endpoints,292
gsf_fitter,exceptions,12
gsf_fitter,hold_slack_ns,0.006428
gsf_fitter,max_delays_ns,2.709
gsf_fitter,period_ns,0.709
gsf_fitter,power_mw,155.157
gsf_fitter,setup_slack_ns,0.029117
gsf_fitter,synth_cells,39344
gsf_fitter,timed_endpoints,44906
gsf_fitter,wire_length_um,615957
gsf_fitter_n12,bench_arrival_mtracks_per_s,21.5369
gsf_fitter_n12,bench_cycles,4906
gsf_fitter_n12,bench_mtracks_per_s,23.5073
gsf_fitter_n12,bench_offered_mtracks_per_s,21.3703
gsf_fitter_n12,bench_stall_share,0.5327
gsf_fitter_n12,cell_area_um2,13251.1
gsf_fitter_n12,core_area_um2,137603
gsf_fitter_n12,die_area_um2,139255
gsf_fitter_n12,excepted_endpoints,292
gsf_fitter_n12,exceptions,12
gsf_fitter_n12,hold_slack_ns,0.003052
gsf_fitter_n12,max_delays_ns,2.709
gsf_fitter_n12,period_ns,0.709
gsf_fitter_n12,power_mw,230.234
gsf_fitter_n12,setup_slack_ns,0.02458
gsf_fitter_n12,synth_cells,58396
gsf_fitter_n12,timed_endpoints,67630
gsf_fitter_n12,wire_length_um,1.13893e+06
gsf_tile,bench_arrival_mtracks_per_s,21.5369
gsf_tile,bench_cycles,4898
gsf_tile,bench_mtracks_per_s,23.5073
gsf_tile,bench_offered_mtracks_per_s,21.3703
gsf_tile,bench_stall_share,0.5327
gsf_tile,cell_area_um2,5746.05
gsf_tile,core_area_um2,7966.37
gsf_tile,die_area_um2,8315.47
gsf_tile,excepted_endpoints,0
gsf_tile,exceptions,4
gsf_tile,hold_slack_ns,0.010371
gsf_tile,period_ns,0.709
gsf_tile,power_mw,11.5828
gsf_tile,setup_slack_ns,0.028255
gsf_tile,synth_cells,32600
gsf_tile,timed_endpoints,27434
gsf_tile,wire_length_um,173163
gsf_tile_n12,bench_arrival_mtracks_per_s,21.5369
gsf_tile_n12,bench_cycles,4906
gsf_tile_n12,bench_mtracks_per_s,23.5073
gsf_tile_n12,bench_offered_mtracks_per_s,21.3703
gsf_tile_n12,bench_stall_share,0.5327
gsf_tile_n12,cell_area_um2,5810.96
gsf_tile_n12,core_area_um2,7962.14
gsf_tile_n12,die_area_um2,8335.15
gsf_tile_n12,excepted_endpoints,0
gsf_tile_n12,exceptions,4
gsf_tile_n12,hold_slack_ns,0.010339
gsf_tile_n12,period_ns,0.709
gsf_tile_n12,power_mw,11.2263
gsf_tile_n12,setup_slack_ns,0.022112
gsf_tile_n12,synth_cells,32600
gsf_tile_n12,timed_endpoints,27434
gsf_tile_n12,wire_length_um,170552
