name,figure,value
mbx_slice,bench_dequeue_rate_milli,1518
mbx_slice,bench_enqueue_rate_milli,1520
mbx_slice,bench_irq_latency_cycles,7
mbx_slice,bench_pop_latency_cycles,5
mbx_slice,cell_area_um2,8658.14
mbx_slice,core_area_um2,23573.9
mbx_slice,die_area_um2,24251.4
mbx_slice,excepted_endpoints,0
mbx_slice,exceptions,2
mbx_slice,hold_slack_ns,-0.120224
mbx_slice,period_ns,0.943
mbx_slice,power_mw,45.4332
mbx_slice,setup_slack_ns,-1.38098
mbx_slice,synth_cells,48916
mbx_slice,timed_endpoints,32774
mbx_slice,wire_length_um,667545
