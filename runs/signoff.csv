name,figure,value
gsf_fitter,bench_arrival_mtracks_per_s,21.5369
gsf_fitter,bench_cycles,4898
gsf_fitter,bench_mtracks_per_s,23.5073
gsf_fitter,bench_offered_mtracks_per_s,21.3703
gsf_fitter,bench_stall_share,0.5327
gsf_fitter,cell_area_um2,8261
gsf_fitter,core_area_um2,74160.3
gsf_fitter,die_area_um2,75374.5
gsf_fitter,excepted_endpoints,292
gsf_fitter,exceptions,12
gsf_fitter,hold_slack_ns,0.00561
gsf_fitter,max_delays_ns,2.709
gsf_fitter,period_ns,0.709
gsf_fitter,power_mw,162.662
gsf_fitter,setup_slack_ns,0.028459
gsf_fitter,synth_cells,35687
gsf_fitter,timed_endpoints,47002
gsf_fitter,wire_length_um,689819
gsf_tile,bench_arrival_mtracks_per_s,21.5369
gsf_tile,bench_cycles,4898
gsf_tile,bench_mtracks_per_s,23.5073
gsf_tile,bench_offered_mtracks_per_s,21.3703
gsf_tile,bench_stall_share,0.5327
gsf_tile,cell_area_um2,6148.33
gsf_tile,core_area_um2,8161.46
gsf_tile,die_area_um2,8514.53
gsf_tile,excepted_endpoints,0
gsf_tile,exceptions,4
gsf_tile,hold_slack_ns,0.010071
gsf_tile,period_ns,0.709
gsf_tile,power_mw,12.7538
gsf_tile,setup_slack_ns,0.029271
gsf_tile,synth_cells,33503
gsf_tile,timed_endpoints,28386
gsf_tile,wire_length_um,186776
