name,figure,value
sukkur_pre,bench_cycles,19972
sukkur_pre,bench_replay_rate_pct,100
sukkur_pre,bench_restore_cycles,7298
sukkur_pre,bench_save_cycles,4540
sukkur_pre,cell_area_um2,11685
sukkur_pre,core_area_um2,60600.9
sukkur_pre,die_area_um2,61934.7
sukkur_pre,excepted_endpoints,388
sukkur_pre,exceptions,12
sukkur_pre,hold_slack_ns,-0.005479
sukkur_pre,max_delays_ns,0.9
sukkur_pre,period_ns,0.9375
sukkur_pre,power_mw,118.636
sukkur_pre,setup_slack_ns,0.023606
sukkur_pre,synth_cells,55330
sukkur_pre,timed_endpoints,67938
sukkur_pre,wire_length_um,1.21405e+06
