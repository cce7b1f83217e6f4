name,figure,value
ibiza_prs,bench_profile_cycles_full,7719
ibiza_prs,bench_profile_cycles_half,4135
ibiza_prs,cell_area_um2,12253.1
ibiza_prs,core_area_um2,63827.2
ibiza_prs,die_area_um2,63827.2
ibiza_prs,excepted_endpoints,3714
ibiza_prs,exceptions,60
ibiza_prs,hold_slack_ns,0.010721
ibiza_prs,max_delays_ns,12.4414
ibiza_prs,outline_aspect,1.5
ibiza_prs,period_ns,0.813802
ibiza_prs,power_mw,37.0356
ibiza_prs,setup_slack_ns,0.028201
ibiza_prs,synth_cells,66745
ibiza_prs,timed_endpoints,113810
ibiza_prs,wire_length_um,582929
