name,figure,value
riverside_csi,bench_report_cycles,3454
riverside_csi,cell_area_um2,15753.4
riverside_csi,core_area_um2,34128.9
riverside_csi,die_area_um2,34292.2
riverside_csi,excepted_endpoints,3540
riverside_csi,exceptions,24
riverside_csi,hold_slack_ns,0.008005
riverside_csi,max_delays_ns,15.941
riverside_csi,period_ns,0.941
riverside_csi,power_mw,73.7099
riverside_csi,setup_slack_ns,0.00378
riverside_csi,synth_cells,110356
riverside_csi,timed_endpoints,82299
riverside_csi,wire_length_um,686254
riverside_csi_rank,bench_report_cycles,3454
riverside_csi_rank,cell_area_um2,14194
riverside_csi_rank,core_area_um2,34128.9
riverside_csi_rank,die_area_um2,34292.2
riverside_csi_rank,excepted_endpoints,3574
riverside_csi_rank,exceptions,24
riverside_csi_rank,hold_slack_ns,0.000708
riverside_csi_rank,max_delays_ns,15.941
riverside_csi_rank,period_ns,0.941
riverside_csi_rank,power_mw,70.2023
riverside_csi_rank,setup_slack_ns,0.010334
riverside_csi_rank,synth_cells,95455
riverside_csi_rank,timed_endpoints,86749
riverside_csi_rank,wire_length_um,574759
