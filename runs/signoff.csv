name,figure,value
umpqua_rlp,bench_hf_mac_cycles,448
umpqua_rlp,bench_lf_mac_cycles,960
umpqua_rlp,cell_area_um2,543501
umpqua_rlp,core_area_um2,6.09534e+06
umpqua_rlp,die_area_um2,6.27462e+06
umpqua_rlp,excepted_endpoints,456
umpqua_rlp,exceptions,45
umpqua_rlp,hold_slack_ns,0.119891
umpqua_rlp,max_delays_ns,12
umpqua_rlp,period_ns,12.207
umpqua_rlp,power_mw,94.4243
umpqua_rlp,setup_slack_ns,0.138978
umpqua_rlp,synth_cells,34636
umpqua_rlp,timed_endpoints,64878
umpqua_rlp,wire_length_um,2.4904e+06
