name,figure,value
owasco_btb-base,bench_cycles,5291
owasco_btb-base,bench_lookups_per_cycle,1
owasco_btb-base,cell_area_um2,6812.84
owasco_btb-base,core_area_um2,23813.2
owasco_btb-base,die_area_um2,25194.2
owasco_btb-base,excepted_endpoints,0
owasco_btb-base,exceptions,2
owasco_btb-base,hold_slack_ns,0.009438
owasco_btb-base,period_ns,1.25
owasco_btb-base,power_mw,59.3235
owasco_btb-base,setup_slack_ns,0.116203
owasco_btb-base,synth_cells,40237
owasco_btb-base,timed_endpoints,30201
owasco_btb-base,wire_length_um,435824
