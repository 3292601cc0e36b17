name,figure,value
umpqua_rlp,bench_hf_mac_cycles,448
umpqua_rlp,bench_lf_mac_cycles,960
umpqua_rlp,cell_area_um2,490957
umpqua_rlp,core_area_um2,6.09534e+06
umpqua_rlp,die_area_um2,6.27462e+06
umpqua_rlp,excepted_endpoints,436
umpqua_rlp,exceptions,47
umpqua_rlp,hold_slack_ns,0.112072
umpqua_rlp,max_delays_ns,22
umpqua_rlp,period_ns,10.172
umpqua_rlp,power_mw,63.9693
umpqua_rlp,setup_slack_ns,0.096923
umpqua_rlp,synth_cells,27934
umpqua_rlp,timed_endpoints,67617
umpqua_rlp,wire_length_um,2.3139e+06
