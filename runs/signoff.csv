name,figure,value
steppe_tfu,bench_cycles_per_8_quads,256
steppe_tfu,bench_cycles_per_8_quads_k31,992
steppe_tfu,bench_cycles_per_8_quads_k5,40
steppe_tfu,bench_cycles_per_8_quads_virus,992
steppe_tfu,bench_virus_from_ns,4365
steppe_tfu,bench_virus_to_ns,4848
steppe_tfu,cell_area_um2,8615.06
steppe_tfu,core_area_um2,408403
steppe_tfu,die_area_um2,408772
steppe_tfu,excepted_endpoints,376
steppe_tfu,exceptions,16
steppe_tfu,hold_slack_ns,-0.00935
steppe_tfu,max_delays_ns,0.943
steppe_tfu,period_ns,0.943
steppe_tfu,power_mw,155.697
steppe_tfu,setup_slack_ns,-0.019403
steppe_tfu,synth_cells,44848
steppe_tfu,timed_endpoints,43858
steppe_tfu,wire_length_um,1.40952e+06
tfu_slice,bench_cycles_per_8_quads,256
tfu_slice,bench_cycles_per_8_quads_k31,992
tfu_slice,bench_cycles_per_8_quads_k5,40
tfu_slice,bench_cycles_per_8_quads_virus,992
tfu_slice,bench_virus_from_ns,4365
tfu_slice,bench_virus_to_ns,4848
tfu_slice,cell_area_um2,4210.72
tfu_slice,core_area_um2,14834.5
tfu_slice,die_area_um2,15365.3
tfu_slice,excepted_endpoints,0
tfu_slice,exceptions,1
tfu_slice,hold_slack_ns,0.004208
tfu_slice,period_ns,0.943
tfu_slice,power_mw,17.7675
tfu_slice,setup_slack_ns,0.011756
tfu_slice,synth_cells,23903
tfu_slice,timed_endpoints,19719
tfu_slice,wire_length_um,219449
