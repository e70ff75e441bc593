name,figure,value
maia_bisr,bench_overlap_cycles,1537
maia_bisr,bench_overlap_end_ns,3516
maia_bisr,bench_overlap_start_ns,1980
maia_bisr,bench_search_cycles_per_line,256
maia_bisr,bench_sector_interval_cycles,20.236
maia_bisr,bench_vector_interval_cycles,2
maia_bisr,cell_area_um2,2902.11
maia_bisr,core_area_um2,134835
maia_bisr,die_area_um2,135451
maia_bisr,excepted_endpoints,132
maia_bisr,exceptions,14
maia_bisr,hold_slack_ns,0.008406
maia_bisr,max_delays_ns,11
maia_bisr,period_ns,1
maia_bisr,power_mw,102.901
maia_bisr,setup_slack_ns,0.042543
maia_bisr,synth_cells,16716
maia_bisr,timed_endpoints,26559
maia_bisr,wire_length_um,197262
maia_quad,bench_overlap_cycles,1537
maia_quad,bench_overlap_end_ns,3516
maia_quad,bench_overlap_start_ns,1980
maia_quad,bench_search_cycles_per_line,256
maia_quad,bench_sector_interval_cycles,20.236
maia_quad,bench_vector_interval_cycles,2
maia_quad,cell_area_um2,4432.9
maia_quad,core_area_um2,20879.3
maia_quad,die_area_um2,21199
maia_quad,excepted_endpoints,0
maia_quad,exceptions,5
maia_quad,hold_slack_ns,0.004326
maia_quad,period_ns,1
maia_quad,power_mw,20.729
maia_quad,setup_slack_ns,0.064807
maia_quad,synth_cells,30087
maia_quad,timed_endpoints,35626
maia_quad,wire_length_um,247612
