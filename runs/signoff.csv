name,figure,value
gsf_fitter,bench_arrival_mtracks_per_s,21.5369
gsf_fitter,bench_cycles,4898
gsf_fitter,bench_mtracks_per_s,23.5073
gsf_fitter,bench_offered_mtracks_per_s,21.3703
gsf_fitter,bench_stall_share,0.5327
gsf_fitter,cell_area_um2,8252.28
gsf_fitter,core_area_um2,72293.4
gsf_fitter,die_area_um2,73492.4
gsf_fitter,excepted_endpoints,292
gsf_fitter,exceptions,12
gsf_fitter,hold_slack_ns,0.003096
gsf_fitter,max_delays_ns,2.709
gsf_fitter,period_ns,0.709
gsf_fitter,power_mw,160.242
gsf_fitter,setup_slack_ns,0.027325
gsf_fitter,synth_cells,35583
gsf_fitter,timed_endpoints,46994
gsf_fitter,wire_length_um,683221
