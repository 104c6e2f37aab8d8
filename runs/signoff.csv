name,figure,value
mbx_slice,bench_dequeue_rate_milli,1538
mbx_slice,bench_enqueue_rate_milli,1540
mbx_slice,bench_irq_latency_cycles,7
mbx_slice,bench_pop_latency_cycles,5
mbx_slice,cell_area_um2,7450.44
mbx_slice,core_area_um2,23702.7
mbx_slice,die_area_um2,24413.4
mbx_slice,excepted_endpoints,0
mbx_slice,exceptions,2
mbx_slice,hold_slack_ns,-0.016409
mbx_slice,period_ns,0.943
mbx_slice,power_mw,39.5244
mbx_slice,setup_slack_ns,-0.175644
mbx_slice,synth_cells,49266
mbx_slice,timed_endpoints,32374
mbx_slice,wire_length_um,609696
mbx_top,bench_dequeue_rate_milli,1538
mbx_top,bench_enqueue_rate_milli,1540
mbx_top,bench_irq_latency_cycles,7
mbx_top,bench_pop_latency_cycles,5
mbx_top,cell_area_um2,10143.6
mbx_top,core_area_um2,267693
mbx_top,die_area_um2,270040
mbx_top,die_aspect,1.84746
mbx_top,excepted_endpoints,16
mbx_top,exceptions,12
mbx_top,hold_slack_ns,-0.914502
mbx_top,max_delays_ns,12.829
mbx_top,period_ns,0.943
mbx_top,power_mw,209.674
mbx_top,setup_slack_ns,-0.38287
mbx_top,synth_cells,42871
mbx_top,timed_endpoints,56000
mbx_top,wire_length_um,1.47102e+06
