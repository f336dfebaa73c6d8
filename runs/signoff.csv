name,figure,value
giau_pacd,bench_cycles_per_codeword,771
giau_pacd,cell_area_um2,10517.3
giau_pacd,core_area_um2,37762.4
giau_pacd,die_area_um2,39508.8
giau_pacd,excepted_endpoints,1576
giau_pacd,exceptions,14
giau_pacd,hold_slack_ns,0.008843
giau_pacd,max_delays_ns,0.909
giau_pacd,period_ns,0.909
giau_pacd,power_mw,37.7965
giau_pacd,setup_slack_ns,0.028859
giau_pacd,synth_cells,61738
giau_pacd,timed_endpoints,50230
giau_pacd,wire_length_um,654747
giau_pacd-1g25,bench_cycles_per_codeword,771
giau_pacd-1g25,cell_area_um2,10766.4
giau_pacd-1g25,core_area_um2,37762.4
giau_pacd-1g25,die_area_um2,39508.8
giau_pacd-1g25,excepted_endpoints,1576
giau_pacd-1g25,exceptions,14
giau_pacd-1g25,hold_slack_ns,0.007774
giau_pacd-1g25,max_delays_ns,0.8
giau_pacd-1g25,period_ns,0.8
giau_pacd-1g25,power_mw,41.3858
giau_pacd-1g25,setup_slack_ns,0.01388
giau_pacd-1g25,synth_cells,63230
giau_pacd-1g25,timed_endpoints,50230
giau_pacd-1g25,wire_length_um,649504
giau_pacd-1g25-eco,bench_cycles_per_codeword,771
giau_pacd-1g25-eco,cell_area_um2,10770.7
giau_pacd-1g25-eco,core_area_um2,37762.4
giau_pacd-1g25-eco,die_area_um2,39508.8
giau_pacd-1g25-eco,excepted_endpoints,1584
giau_pacd-1g25-eco,exceptions,14
giau_pacd-1g25-eco,hold_slack_ns,0.007774
giau_pacd-1g25-eco,max_delays_ns,0.8
giau_pacd-1g25-eco,period_ns,0.8
giau_pacd-1g25-eco,power_mw,41.3925
giau_pacd-1g25-eco,setup_slack_ns,0.011914
giau_pacd-1g25-eco,synth_cells,63223
giau_pacd-1g25-eco,timed_endpoints,50258
giau_pacd-1g25-eco,wire_length_um,650238
giau_pacd-eco,bench_cycles_per_codeword,771
giau_pacd-eco,cell_area_um2,10521.5
giau_pacd-eco,core_area_um2,37762.4
giau_pacd-eco,die_area_um2,39508.8
giau_pacd-eco,excepted_endpoints,1584
giau_pacd-eco,exceptions,14
giau_pacd-eco,hold_slack_ns,0.008843
giau_pacd-eco,max_delays_ns,0.909
giau_pacd-eco,period_ns,0.909
giau_pacd-eco,power_mw,37.8033
giau_pacd-eco,setup_slack_ns,0.028859
giau_pacd-eco,synth_cells,61766
giau_pacd-eco,timed_endpoints,50258
giau_pacd-eco,wire_length_um,655403
giau_pacd_s2,bench_cycles_per_codeword,1037
giau_pacd_s2,cell_area_um2,18665.9
giau_pacd_s2,core_area_um2,49583.1
giau_pacd_s2,die_area_um2,51581.1
giau_pacd_s2,die_aspect,1.6
giau_pacd_s2,excepted_endpoints,1576
giau_pacd_s2,exceptions,14
giau_pacd_s2,hold_slack_ns,0.00532
giau_pacd_s2,max_delays_ns,0.909
giau_pacd_s2,period_ns,0.909
giau_pacd_s2,power_mw,48.077
giau_pacd_s2,setup_slack_ns,0.024169
giau_pacd_s2,synth_cells,120923
giau_pacd_s2,timed_endpoints,67928
giau_pacd_s2,wire_length_um,1.25682e+06
giau_pacd_s2-eco,bench_cycles_per_codeword,1037
giau_pacd_s2-eco,cell_area_um2,18670
giau_pacd_s2-eco,core_area_um2,49583.1
giau_pacd_s2-eco,die_area_um2,51581.1
giau_pacd_s2-eco,die_aspect,1.6
giau_pacd_s2-eco,excepted_endpoints,1584
giau_pacd_s2-eco,exceptions,14
giau_pacd_s2-eco,hold_slack_ns,0.006603
giau_pacd_s2-eco,max_delays_ns,0.909
giau_pacd_s2-eco,period_ns,0.909
giau_pacd_s2-eco,power_mw,48.0841
giau_pacd_s2-eco,setup_slack_ns,0.024169
giau_pacd_s2-eco,synth_cells,121787
giau_pacd_s2-eco,timed_endpoints,67956
giau_pacd_s2-eco,wire_length_um,1.25774e+06
giau_pacd_s2-eco2,bench_cycles_per_codeword,1037
giau_pacd_s2-eco2,cell_area_um2,18670.4
giau_pacd_s2-eco2,core_area_um2,49583.1
giau_pacd_s2-eco2,die_area_um2,51581.1
giau_pacd_s2-eco2,die_aspect,1.6
giau_pacd_s2-eco2,excepted_endpoints,1584
giau_pacd_s2-eco2,exceptions,14
giau_pacd_s2-eco2,hold_slack_ns,0.006121
giau_pacd_s2-eco2,max_delays_ns,0.909
giau_pacd_s2-eco2,period_ns,0.909
giau_pacd_s2-eco2,power_mw,48.0843
giau_pacd_s2-eco2,setup_slack_ns,0.024169
giau_pacd_s2-eco2,synth_cells,120966
giau_pacd_s2-eco2,timed_endpoints,67956
giau_pacd_s2-eco2,wire_length_um,1.25785e+06
giau_pacd-eco2,bench_cycles_per_codeword,771
giau_pacd-eco2,cell_area_um2,10521.8
giau_pacd-eco2,core_area_um2,37762.4
giau_pacd-eco2,die_area_um2,39508.8
giau_pacd-eco2,excepted_endpoints,1584
giau_pacd-eco2,exceptions,14
giau_pacd-eco2,hold_slack_ns,0.008843
giau_pacd-eco2,max_delays_ns,0.909
giau_pacd-eco2,period_ns,0.909
giau_pacd-eco2,power_mw,37.8034
giau_pacd-eco2,setup_slack_ns,0.028859
giau_pacd-eco2,synth_cells,61655
giau_pacd-eco2,timed_endpoints,50258
giau_pacd-eco2,wire_length_um,655502
giau_pacd-1g25-eco2,bench_cycles_per_codeword,771
giau_pacd-1g25-eco2,cell_area_um2,10771.2
giau_pacd-1g25-eco2,core_area_um2,37762.4
giau_pacd-1g25-eco2,die_area_um2,39508.8
giau_pacd-1g25-eco2,excepted_endpoints,1584
giau_pacd-1g25-eco2,exceptions,14
giau_pacd-1g25-eco2,hold_slack_ns,0.007774
giau_pacd-1g25-eco2,max_delays_ns,0.8
giau_pacd-1g25-eco2,period_ns,0.8
giau_pacd-1g25-eco2,power_mw,41.3925
giau_pacd-1g25-eco2,setup_slack_ns,0.011914
giau_pacd-1g25-eco2,synth_cells,63089
giau_pacd-1g25-eco2,timed_endpoints,50258
giau_pacd-1g25-eco2,wire_length_um,650269
