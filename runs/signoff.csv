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
