name,figure,value
sukkur_pre,bench_cycles,19972
sukkur_pre,bench_replay_rate_pct,100
sukkur_pre,bench_restore_cycles,7298
sukkur_pre,bench_save_cycles,4540
sukkur_pre,cell_area_um2,13124.9
sukkur_pre,core_area_um2,60600.9
sukkur_pre,die_area_um2,61934.7
sukkur_pre,hold_slack_ns,-0.039141
sukkur_pre,period_ns,0.9375
sukkur_pre,power_mw,125.862
sukkur_pre,setup_slack_ns,-0.318427
sukkur_pre,synth_cells,55541
sukkur_pre,wire_length_um,1.81181e+06
