name,figure,value
riverside_csi,bench_report_cycles,1746
riverside_csi,cell_area_um2,16958.6
riverside_csi,core_area_um2,39191
riverside_csi,die_area_um2,39366
riverside_csi,excepted_endpoints,3662
riverside_csi,exceptions,18
riverside_csi,hold_slack_ns,0.00514
riverside_csi,max_delays_ns,15.941
riverside_csi,period_ns,0.941
riverside_csi,power_mw,85.7794
riverside_csi,setup_slack_ns,0.012473
riverside_csi,synth_cells,110760
riverside_csi,timed_endpoints,68063
riverside_csi,wire_length_um,676411
