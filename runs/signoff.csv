name,figure,value
umpqua_rlp,bench_hf_mac_cycles,448
umpqua_rlp,bench_lf_mac_cycles,960
umpqua_rlp,cell_area_um2,540605
umpqua_rlp,core_area_um2,6.09534e+06
umpqua_rlp,die_area_um2,6.27462e+06
umpqua_rlp,excepted_endpoints,450
umpqua_rlp,exceptions,47
umpqua_rlp,hold_slack_ns,0.12781
umpqua_rlp,max_delays_ns,12
umpqua_rlp,period_ns,12.207
umpqua_rlp,power_mw,94.2151
umpqua_rlp,setup_slack_ns,0.937034
umpqua_rlp,synth_cells,34424
umpqua_rlp,timed_endpoints,64851
umpqua_rlp,wire_length_um,2.59596e+06
