name,figure,value
cuyahoga_ifc,bench_output_msps,99.998
cuyahoga_ifc,cell_area_um2,685034
cuyahoga_ifc,core_area_um2,2.02317e+06
cuyahoga_ifc,die_area_um2,2.08662e+06
cuyahoga_ifc,die_aspect,1.5002
cuyahoga_ifc,excepted_endpoints,9518
cuyahoga_ifc,exceptions,27
cuyahoga_ifc,hold_slack_ns,0.06822
cuyahoga_ifc,max_delays_ns,27.142
cuyahoga_ifc,period_ns,7.142
cuyahoga_ifc,power_mw,54.5566
cuyahoga_ifc,setup_slack_ns,0.443255
cuyahoga_ifc,synth_cells,32982
cuyahoga_ifc,timed_endpoints,43493
cuyahoga_ifc,wire_length_um,1.76607e+06
cuyahoga_ifc-eco,bench_output_msps,99.998
cuyahoga_ifc-eco,cell_area_um2,685649
cuyahoga_ifc-eco,core_area_um2,2.02317e+06
cuyahoga_ifc-eco,die_area_um2,2.08662e+06
cuyahoga_ifc-eco,die_aspect,1.5002
cuyahoga_ifc-eco,excepted_endpoints,9518
cuyahoga_ifc-eco,exceptions,27
cuyahoga_ifc-eco,hold_slack_ns,0.06822
cuyahoga_ifc-eco,max_delays_ns,27.142
cuyahoga_ifc-eco,period_ns,7.142
cuyahoga_ifc-eco,power_mw,54.5891
cuyahoga_ifc-eco,setup_slack_ns,0.443729
cuyahoga_ifc-eco,synth_cells,31966
cuyahoga_ifc-eco,timed_endpoints,43493
cuyahoga_ifc-eco,wire_length_um,1.76723e+06
cuyahoga_ifc-metal,bench_output_msps,99.998
cuyahoga_ifc-metal,cell_area_um2,692442
cuyahoga_ifc-metal,core_area_um2,2.02317e+06
cuyahoga_ifc-metal,die_area_um2,2.08662e+06
cuyahoga_ifc-metal,die_aspect,1.5002
cuyahoga_ifc-metal,excepted_endpoints,9518
cuyahoga_ifc-metal,exceptions,27
cuyahoga_ifc-metal,hold_slack_ns,0.068225
cuyahoga_ifc-metal,max_delays_ns,27.142
cuyahoga_ifc-metal,period_ns,7.142
cuyahoga_ifc-metal,power_mw,54.5918
cuyahoga_ifc-metal,setup_slack_ns,0.443466
cuyahoga_ifc-metal,synth_cells,31998
cuyahoga_ifc-metal,timed_endpoints,43493
cuyahoga_ifc-metal,wire_length_um,1.7717e+06
cuyahoga_ifc-reacquire,bench_output_msps,99.998
cuyahoga_ifc-reacquire,cell_area_um2,692442
cuyahoga_ifc-reacquire,core_area_um2,2.02317e+06
cuyahoga_ifc-reacquire,die_area_um2,2.08662e+06
cuyahoga_ifc-reacquire,die_aspect,1.5002
cuyahoga_ifc-reacquire,excepted_endpoints,9518
cuyahoga_ifc-reacquire,exceptions,27
cuyahoga_ifc-reacquire,hold_slack_ns,0.068234
cuyahoga_ifc-reacquire,max_delays_ns,27.142
cuyahoga_ifc-reacquire,period_ns,7.142
cuyahoga_ifc-reacquire,power_mw,54.5918
cuyahoga_ifc-reacquire,setup_slack_ns,0.074636
cuyahoga_ifc-reacquire,synth_cells,33070
cuyahoga_ifc-reacquire,timed_endpoints,43493
cuyahoga_ifc-reacquire,wire_length_um,1.77173e+06
cuyahoga_ifc-spares,bench_output_msps,99.998
cuyahoga_ifc-spares,cell_area_um2,692442
cuyahoga_ifc-spares,core_area_um2,2.02317e+06
cuyahoga_ifc-spares,die_area_um2,2.08662e+06
cuyahoga_ifc-spares,die_aspect,1.5002
cuyahoga_ifc-spares,excepted_endpoints,9518
cuyahoga_ifc-spares,exceptions,27
cuyahoga_ifc-spares,hold_slack_ns,0.068225
cuyahoga_ifc-spares,max_delays_ns,27.142
cuyahoga_ifc-spares,period_ns,7.142
cuyahoga_ifc-spares,power_mw,54.5911
cuyahoga_ifc-spares,setup_slack_ns,0.443466
cuyahoga_ifc-spares,synth_cells,31966
cuyahoga_ifc-spares,timed_endpoints,43493
cuyahoga_ifc-spares,wire_length_um,1.77108e+06
cuyahoga_ifc_156,bench_output_msps,99.997
cuyahoga_ifc_156,cell_area_um2,689510
cuyahoga_ifc_156,core_area_um2,2.02317e+06
cuyahoga_ifc_156,die_area_um2,2.08662e+06
cuyahoga_ifc_156,die_aspect,1.5002
cuyahoga_ifc_156,excepted_endpoints,9518
cuyahoga_ifc_156,exceptions,27
cuyahoga_ifc_156,hold_slack_ns,0.075449
cuyahoga_ifc_156,max_delays_ns,26.4
cuyahoga_ifc_156,period_ns,6.4
cuyahoga_ifc_156,power_mw,57.8682
cuyahoga_ifc_156,setup_slack_ns,0.087708
cuyahoga_ifc_156,synth_cells,33571
cuyahoga_ifc_156,timed_endpoints,43493
cuyahoga_ifc_156,wire_length_um,1.75679e+06
cuyahoga_ifc_156-reacquire,bench_output_msps,99.997
cuyahoga_ifc_156-reacquire,cell_area_um2,689510
cuyahoga_ifc_156-reacquire,core_area_um2,2.02317e+06
cuyahoga_ifc_156-reacquire,die_area_um2,2.08662e+06
cuyahoga_ifc_156-reacquire,die_aspect,1.5002
cuyahoga_ifc_156-reacquire,excepted_endpoints,9518
cuyahoga_ifc_156-reacquire,exceptions,27
cuyahoga_ifc_156-reacquire,hold_slack_ns,0.07545
cuyahoga_ifc_156-reacquire,max_delays_ns,26.4
cuyahoga_ifc_156-reacquire,period_ns,6.4
cuyahoga_ifc_156-reacquire,power_mw,57.8685
cuyahoga_ifc_156-reacquire,setup_slack_ns,0.087708
cuyahoga_ifc_156-reacquire,synth_cells,33642
cuyahoga_ifc_156-reacquire,timed_endpoints,43493
cuyahoga_ifc_156-reacquire,wire_length_um,1.75679e+06
cuyahoga_ifc_4sram,bench_output_msps,100.004
cuyahoga_ifc_4sram,cell_area_um2,693241
cuyahoga_ifc_4sram,core_area_um2,1.97042e+06
cuyahoga_ifc_4sram,die_area_um2,2.03304e+06
cuyahoga_ifc_4sram,die_aspect,1.4999
cuyahoga_ifc_4sram,excepted_endpoints,9978
cuyahoga_ifc_4sram,exceptions,29
cuyahoga_ifc_4sram,hold_slack_ns,0.07049
cuyahoga_ifc_4sram,max_delays_ns,27.142
cuyahoga_ifc_4sram,multicycles,3
cuyahoga_ifc_4sram,period_ns,7.142
cuyahoga_ifc_4sram,power_mw,56.3393
cuyahoga_ifc_4sram,setup_slack_ns,0.191759
cuyahoga_ifc_4sram,synth_cells,33215
cuyahoga_ifc_4sram,timed_endpoints,43286
cuyahoga_ifc_4sram,wire_length_um,1.70346e+06
cuyahoga_ifc_4sram-reacquire,bench_output_msps,100.004
cuyahoga_ifc_4sram-reacquire,cell_area_um2,694910
cuyahoga_ifc_4sram-reacquire,core_area_um2,1.97042e+06
cuyahoga_ifc_4sram-reacquire,die_area_um2,2.03304e+06
cuyahoga_ifc_4sram-reacquire,die_aspect,1.4999
cuyahoga_ifc_4sram-reacquire,excepted_endpoints,9978
cuyahoga_ifc_4sram-reacquire,exceptions,29
cuyahoga_ifc_4sram-reacquire,hold_slack_ns,0.071229
cuyahoga_ifc_4sram-reacquire,max_delays_ns,27.142
cuyahoga_ifc_4sram-reacquire,multicycles,3
cuyahoga_ifc_4sram-reacquire,period_ns,7.142
cuyahoga_ifc_4sram-reacquire,power_mw,55.6948
cuyahoga_ifc_4sram-reacquire,setup_slack_ns,0.375348
cuyahoga_ifc_4sram-reacquire,synth_cells,33271
cuyahoga_ifc_4sram-reacquire,timed_endpoints,43286
cuyahoga_ifc_4sram-reacquire,wire_length_um,1.67853e+06
cuyahoga_ifc_4sram-recovery,bench_output_msps,100.004
cuyahoga_ifc_4sram-recovery,cell_area_um2,694910
cuyahoga_ifc_4sram-recovery,core_area_um2,1.97042e+06
cuyahoga_ifc_4sram-recovery,die_area_um2,2.03304e+06
cuyahoga_ifc_4sram-recovery,die_aspect,1.4999
cuyahoga_ifc_4sram-recovery,excepted_endpoints,9978
cuyahoga_ifc_4sram-recovery,exceptions,29
cuyahoga_ifc_4sram-recovery,hold_slack_ns,0.070707
cuyahoga_ifc_4sram-recovery,max_delays_ns,27.142
cuyahoga_ifc_4sram-recovery,multicycles,3
cuyahoga_ifc_4sram-recovery,period_ns,7.142
cuyahoga_ifc_4sram-recovery,power_mw,55.6928
cuyahoga_ifc_4sram-recovery,setup_slack_ns,0.375339
cuyahoga_ifc_4sram-recovery,synth_cells,33215
cuyahoga_ifc_4sram-recovery,timed_endpoints,43286
cuyahoga_ifc_4sram-recovery,wire_length_um,1.67847e+06
