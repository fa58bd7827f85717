name,figure,value
cuyahoga_ifc,bench_output_msps,99.998
cuyahoga_ifc,cell_area_um2,726417
cuyahoga_ifc,core_area_um2,2.11602e+06
cuyahoga_ifc,die_area_um2,2.18089e+06
cuyahoga_ifc,die_aspect,1.49993
cuyahoga_ifc,excepted_endpoints,9518
cuyahoga_ifc,exceptions,27
cuyahoga_ifc,hold_slack_ns,0.057247
cuyahoga_ifc,max_delays_ns,27.142
cuyahoga_ifc,period_ns,7.142
cuyahoga_ifc,power_mw,57.7916
cuyahoga_ifc,setup_slack_ns,0.635323
cuyahoga_ifc,synth_cells,32982
cuyahoga_ifc,timed_endpoints,43493
cuyahoga_ifc,wire_length_um,1.8091e+06
