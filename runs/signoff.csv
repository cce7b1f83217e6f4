name,figure,value
ibiza_prs,bench_profile_cycles_full,7719
ibiza_prs,bench_profile_cycles_half,4135
ibiza_prs,cell_area_um2,12559.5
ibiza_prs,core_area_um2,63827.2
ibiza_prs,die_area_um2,63827.2
ibiza_prs,excepted_endpoints,5398
ibiza_prs,exceptions,50
ibiza_prs,hold_slack_ns,0.007057
ibiza_prs,max_delays_ns,12.4414
ibiza_prs,outline_aspect,1.5
ibiza_prs,period_ns,0.813802
ibiza_prs,power_mw,70.5303
ibiza_prs,setup_slack_ns,0.036887
ibiza_prs,synth_cells,71359
ibiza_prs,timed_endpoints,113522
ibiza_prs,wire_length_um,608558
