name,figure,value
monoceros_rast,bench_cycles,52321
monoceros_rast,bench_mbist_from_ns,13614
monoceros_rast,bench_mbist_to_ns,82986
monoceros_rast,bench_peak_from_ns,174807
monoceros_rast,bench_peak_pixels_per_kcycle,1013
monoceros_rast,bench_peak_to_ns,242851
monoceros_rast,bench_spandense_pixels_per_kcycle,947
monoceros_rast,cell_area_um2,1.43577e+06
monoceros_rast,core_area_um2,5.73551e+06
monoceros_rast,die_area_um2,6.19354e+06
monoceros_rast,excepted_endpoints,3378
monoceros_rast,exceptions,10
monoceros_rast,hold_slack_ns,0.080245
monoceros_rast,max_delays_ns,8.417
monoceros_rast,period_ns,8.417
monoceros_rast,power_mw,158.108
monoceros_rast,setup_slack_ns,0.179786
monoceros_rast,synth_cells,63093
monoceros_rast,timed_endpoints,48308
monoceros_rast,wire_length_um,4.18243e+06
monoceros_rast_rehearsal,bench_cycles,52321
monoceros_rast_rehearsal,bench_mbist_from_ns,13614
monoceros_rast_rehearsal,bench_mbist_to_ns,82986
monoceros_rast_rehearsal,bench_peak_from_ns,174807
monoceros_rast_rehearsal,bench_peak_pixels_per_kcycle,1013
monoceros_rast_rehearsal,bench_peak_to_ns,242851
monoceros_rast_rehearsal,bench_spandense_pixels_per_kcycle,947
monoceros_rast_rehearsal,cell_area_um2,1.43577e+06
monoceros_rast_rehearsal,core_area_um2,5.73551e+06
monoceros_rast_rehearsal,die_area_um2,6.19354e+06
monoceros_rast_rehearsal,excepted_endpoints,3382
monoceros_rast_rehearsal,exceptions,10
monoceros_rast_rehearsal,hold_slack_ns,0.080245
monoceros_rast_rehearsal,max_delays_ns,8.417
monoceros_rast_rehearsal,period_ns,8.417
monoceros_rast_rehearsal,power_mw,158.112
monoceros_rast_rehearsal,setup_slack_ns,0.179786
monoceros_rast_rehearsal,synth_cells,63140
monoceros_rast_rehearsal,timed_endpoints,48788
monoceros_rast_rehearsal,wire_length_um,4.1848e+06
