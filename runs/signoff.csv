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
ibiza_prs-1.1,bench_profile_cycles_full,7719
ibiza_prs-1.1,bench_profile_cycles_half,4135
ibiza_prs-1.1,cell_area_um2,12559.5
ibiza_prs-1.1,core_area_um2,63827.2
ibiza_prs-1.1,die_area_um2,63827.2
ibiza_prs-1.1,excepted_endpoints,5402
ibiza_prs-1.1,exceptions,50
ibiza_prs-1.1,hold_slack_ns,0.00689
ibiza_prs-1.1,max_delays_ns,12.4414
ibiza_prs-1.1,outline_aspect,1.5
ibiza_prs-1.1,period_ns,0.813802
ibiza_prs-1.1,power_mw,70.5359
ibiza_prs-1.1,setup_slack_ns,0.036889
ibiza_prs-1.1,synth_cells,71720
ibiza_prs-1.1,timed_endpoints,113531
ibiza_prs-1.1,wire_length_um,608896
