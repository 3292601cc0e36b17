name,figure,value
umpqua_rlp,bench_hf_mac_cycles,448
umpqua_rlp,bench_lf_mac_cycles,960
umpqua_rlp,cell_area_um2,491111
umpqua_rlp,core_area_um2,6.09534e+06
umpqua_rlp,die_area_um2,6.27462e+06
umpqua_rlp,excepted_endpoints,428
umpqua_rlp,exceptions,47
umpqua_rlp,hold_slack_ns,0.12763
umpqua_rlp,max_delays_ns,22
umpqua_rlp,period_ns,10.172
umpqua_rlp,power_mw,63.5189
umpqua_rlp,setup_slack_ns,0.165073
umpqua_rlp,synth_cells,28656
umpqua_rlp,timed_endpoints,67450
umpqua_rlp,wire_length_um,2.25283e+06
