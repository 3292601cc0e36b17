name,figure,value
umpqua_rlp,bench_hf_mac_cycles,448
umpqua_rlp,bench_lf_mac_cycles,960
umpqua_rlp,cell_area_um2,501298
umpqua_rlp,core_area_um2,6.09534e+06
umpqua_rlp,die_area_um2,6.27462e+06
umpqua_rlp,excepted_endpoints,440
umpqua_rlp,exceptions,45
umpqua_rlp,hold_slack_ns,0.121956
umpqua_rlp,max_delays_ns,12
umpqua_rlp,period_ns,12.207
umpqua_rlp,power_mw,67.5701
umpqua_rlp,setup_slack_ns,0.495358
umpqua_rlp,synth_cells,26157
umpqua_rlp,timed_endpoints,69112
umpqua_rlp,wire_length_um,2.30316e+06
