name,figure,value
amaryllis_arb,bench_cycles,26674
amaryllis_arb,bench_idle_end_ns,19223.6
amaryllis_arb,bench_idle_start_ns,17223.2
amaryllis_arb,bench_intake_gbps,100
amaryllis_arb,bench_latency_cycles,9
amaryllis_arb,bench_load_end_ns,17044.8
amaryllis_arb,bench_load_start_ns,1684.8
amaryllis_arb,cell_area_um2,15401.9
amaryllis_arb,core_area_um2,45951.6
amaryllis_arb,die_area_um2,46895.4
amaryllis_arb,excepted_endpoints,22211
amaryllis_arb,exceptions,23
amaryllis_arb,hold_slack_ns,0.007991
amaryllis_arb,max_delays_ns,13.736
amaryllis_arb,period_ns,1.176
amaryllis_arb,power_mw,20.444
amaryllis_arb,setup_slack_ns,0.032535
amaryllis_arb,synth_cells,82069
amaryllis_arb,timed_endpoints,88946
amaryllis_arb,wire_length_um,770001
