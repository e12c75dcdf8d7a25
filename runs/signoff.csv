name,figure,value
gsf_fitter,bench_arrival_mtracks_per_s,21.5369
gsf_fitter,bench_cycles,4898
gsf_fitter,bench_mtracks_per_s,23.5073
gsf_fitter,bench_offered_mtracks_per_s,21.3703
gsf_fitter,bench_stall_share,0.5327
gsf_fitter,cell_area_um2,8005.05
gsf_fitter,core_area_um2,74616.7
gsf_fitter,die_area_um2,75834.7
gsf_fitter,excepted_endpoints,292
gsf_fitter,exceptions,12
gsf_fitter,hold_slack_ns,0.001639
gsf_fitter,max_delays_ns,2.709
gsf_fitter,period_ns,0.709
gsf_fitter,power_mw,162.836
gsf_fitter,setup_slack_ns,0.04128
gsf_fitter,synth_cells,35644
gsf_fitter,timed_endpoints,47002
gsf_fitter,wire_length_um,673346
gsf_tile,bench_arrival_mtracks_per_s,21.5369
gsf_tile,bench_cycles,4898
gsf_tile,bench_mtracks_per_s,23.5073
gsf_tile,bench_offered_mtracks_per_s,21.3703
gsf_tile,bench_stall_share,0.5327
gsf_tile,cell_area_um2,6138.38
gsf_tile,core_area_um2,8166.4
gsf_tile,die_area_um2,8519.82
gsf_tile,excepted_endpoints,0
gsf_tile,exceptions,4
gsf_tile,hold_slack_ns,0.010069
gsf_tile,period_ns,0.709
gsf_tile,power_mw,12.7994
gsf_tile,setup_slack_ns,0.025546
gsf_tile,synth_cells,33503
gsf_tile,timed_endpoints,28386
gsf_tile,wire_length_um,188438
