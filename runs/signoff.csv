name,figure,value
roraima_vpu,bench_elements_per_cycle,7.986
roraima_vpu,cell_area_um2,14084.7
roraima_vpu,core_area_um2,47014.2
roraima_vpu,die_area_um2,48932.7
roraima_vpu,excepted_endpoints,404
roraima_vpu,exceptions,18
roraima_vpu,hold_slack_ns,0.005123
roraima_vpu,max_delays_ns,1
roraima_vpu,period_ns,1
roraima_vpu,power_mw,88.0641
roraima_vpu,setup_slack_ns,0.003221
roraima_vpu,synth_cells,97544
roraima_vpu,timed_endpoints,60336
roraima_vpu,wire_length_um,605176
