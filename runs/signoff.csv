name,figure,value
amaryllis_arb,bench_cycles,26674
amaryllis_arb,bench_idle_end_ns,19223.6
amaryllis_arb,bench_idle_start_ns,17223.2
amaryllis_arb,bench_intake_gbps,100
amaryllis_arb,bench_latency_cycles,9
amaryllis_arb,bench_load_end_ns,17044.8
amaryllis_arb,bench_load_start_ns,1684.8
amaryllis_arb,cell_area_um2,15573.5
amaryllis_arb,core_area_um2,45951.6
amaryllis_arb,die_area_um2,46895.4
amaryllis_arb,excepted_endpoints,22263
amaryllis_arb,exceptions,23
amaryllis_arb,hold_slack_ns,0.01066
amaryllis_arb,max_delays_ns,13.736
amaryllis_arb,period_ns,1.176
amaryllis_arb,power_mw,20.5447
amaryllis_arb,setup_slack_ns,0.025788
amaryllis_arb,synth_cells,82545
amaryllis_arb,timed_endpoints,89154
amaryllis_arb,wire_length_um,808419
