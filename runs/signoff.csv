name,figure,value
nodelet,bench_cycles_per_context,5
nodelet,bench_workload_end_ns,7676.7
nodelet,bench_workload_start_ns,989.1
nodelet,cell_area_um2,5156.63
nodelet,core_area_um2,14356.1
nodelet,die_area_um2,14889.1
nodelet,excepted_endpoints,0
nodelet,exceptions,6
nodelet,hold_slack_ns,0.006949
nodelet,period_ns,1.111
nodelet,power_mw,105.983
nodelet,setup_slack_ns,0.009974
nodelet,synth_cells,30141
nodelet,timed_endpoints,40458
nodelet,wire_length_um,361730
tile,bench_cycles_per_context,5
tile,bench_workload_end_ns,7676.7
tile,bench_workload_start_ns,989.1
tile,cell_area_um2,4404.38
tile,core_area_um2,75317.8
tile,die_area_um2,78897.6
tile,excepted_endpoints,6
tile,exceptions,12
tile,hold_slack_ns,0.001853
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,446.966
tile,setup_slack_ns,0.011409
tile,synth_cells,18569
tile,timed_endpoints,47064
tile,wire_length_um,255396
