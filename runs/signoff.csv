name,figure,value
baghlan_bf,bench_beams_per_image,96
baghlan_bf,bench_image_cycles,256
baghlan_bf,bench_latency_cycles,782
baghlan_bf,cell_area_um2,1.02443e+06
baghlan_bf,core_area_um2,3.55421e+06
baghlan_bf,die_area_um2,3.75744e+06
baghlan_bf,excepted_endpoints,672
baghlan_bf,exceptions,12
baghlan_bf,hold_slack_ns,0.009059
baghlan_bf,max_delays_ns,6.944
baghlan_bf,period_ns,6.944
baghlan_bf,power_mw,72.4023
baghlan_bf,setup_slack_ns,0.31664
baghlan_bf,synth_cells,64600
baghlan_bf,timed_endpoints,39754
baghlan_bf,wire_length_um,3.26167e+06
baghlan_bf124,bench_beams_per_image,124
baghlan_bf124,bench_image_cycles,256
baghlan_bf124,bench_latency_cycles,840
baghlan_bf124,cell_area_um2,1.04565e+06
baghlan_bf124,core_area_um2,3.67618e+06
baghlan_bf124,die_area_um2,3.88282e+06
baghlan_bf124,excepted_endpoints,674
baghlan_bf124,exceptions,12
baghlan_bf124,hold_slack_ns,0.018747
baghlan_bf124,max_delays_ns,6.944
baghlan_bf124,period_ns,6.944
baghlan_bf124,power_mw,69.7866
baghlan_bf124,setup_slack_ns,0.063906
baghlan_bf124,synth_cells,66979
baghlan_bf124,timed_endpoints,42421
baghlan_bf124,wire_length_um,3.45783e+06
baghlan_bf124_sram,bench_beams_per_image,124
baghlan_bf124_sram,bench_image_cycles,256
baghlan_bf124_sram,bench_latency_cycles,840
baghlan_bf124_sram,cell_area_um2,1.04865e+06
baghlan_bf124_sram,core_area_um2,3.67618e+06
baghlan_bf124_sram,die_area_um2,3.88282e+06
baghlan_bf124_sram,excepted_endpoints,674
baghlan_bf124_sram,exceptions,12
baghlan_bf124_sram,hold_slack_ns,0.014416
baghlan_bf124_sram,max_delays_ns,6.944
baghlan_bf124_sram,period_ns,6.944
baghlan_bf124_sram,power_mw,69.8755
baghlan_bf124_sram,setup_slack_ns,0.061963
baghlan_bf124_sram,synth_cells,66979
baghlan_bf124_sram,timed_endpoints,42421
baghlan_bf124_sram,wire_length_um,3.46189e+06
baghlan_bf_handshake,bench_beams_per_image,96
baghlan_bf_handshake,bench_image_cycles,256
baghlan_bf_handshake,bench_latency_cycles,784
baghlan_bf_handshake,cell_area_um2,1.01308e+06
baghlan_bf_handshake,core_area_um2,3.55421e+06
baghlan_bf_handshake,die_area_um2,3.75744e+06
baghlan_bf_handshake,excepted_endpoints,674
baghlan_bf_handshake,exceptions,12
baghlan_bf_handshake,hold_slack_ns,0.023114
baghlan_bf_handshake,max_delays_ns,6.944
baghlan_bf_handshake,period_ns,6.944
baghlan_bf_handshake,power_mw,68.0539
baghlan_bf_handshake,setup_slack_ns,0.322732
baghlan_bf_handshake,synth_cells,64753
baghlan_bf_handshake,timed_endpoints,39733
baghlan_bf_handshake,wire_length_um,3.26381e+06
baghlan_bf_power,bench_beams_per_image,96
baghlan_bf_power,bench_image_cycles,256
baghlan_bf_power,bench_latency_cycles,782
baghlan_bf_power,cell_area_um2,1.01273e+06
baghlan_bf_power,core_area_um2,3.55421e+06
baghlan_bf_power,die_area_um2,3.75744e+06
baghlan_bf_power,excepted_endpoints,672
baghlan_bf_power,exceptions,12
baghlan_bf_power,hold_slack_ns,0.023114
baghlan_bf_power,max_delays_ns,6.944
baghlan_bf_power,period_ns,6.944
baghlan_bf_power,power_mw,66.3284
baghlan_bf_power,setup_slack_ns,0.322733
baghlan_bf_power,synth_cells,64200
baghlan_bf_power,timed_endpoints,39754
baghlan_bf_power,wire_length_um,3.26246e+06
baghlan_bf_resync,bench_beams_per_image,96
baghlan_bf_resync,bench_image_cycles,256
baghlan_bf_resync,bench_latency_cycles,782
baghlan_bf_resync,cell_area_um2,1.02396e+06
baghlan_bf_resync,core_area_um2,3.55421e+06
baghlan_bf_resync,die_area_um2,3.75744e+06
baghlan_bf_resync,excepted_endpoints,672
baghlan_bf_resync,exceptions,12
baghlan_bf_resync,hold_slack_ns,0.009057
baghlan_bf_resync,max_delays_ns,6.944
baghlan_bf_resync,period_ns,6.944
baghlan_bf_resync,power_mw,72.0436
baghlan_bf_resync,setup_slack_ns,0.316571
baghlan_bf_resync,synth_cells,64200
baghlan_bf_resync,timed_endpoints,39754
baghlan_bf_resync,wire_length_um,3.26027e+06
baghlan_bf_sram,bench_beams_per_image,96
baghlan_bf_sram,bench_image_cycles,256
baghlan_bf_sram,bench_latency_cycles,784
baghlan_bf_sram,cell_area_um2,1.0162e+06
baghlan_bf_sram,core_area_um2,3.55421e+06
baghlan_bf_sram,die_area_um2,3.75744e+06
baghlan_bf_sram,excepted_endpoints,674
baghlan_bf_sram,exceptions,12
baghlan_bf_sram,hold_slack_ns,0.019709
baghlan_bf_sram,max_delays_ns,6.944
baghlan_bf_sram,period_ns,6.944
baghlan_bf_sram,power_mw,68.1595
baghlan_bf_sram,setup_slack_ns,0.329324
baghlan_bf_sram,synth_cells,64753
baghlan_bf_sram,timed_endpoints,39733
baghlan_bf_sram,wire_length_um,3.26744e+06
