name,figure,value
owasco_btb-900mhz,bench_cycles,5291
owasco_btb-900mhz,bench_lookups_per_cycle,1
owasco_btb-900mhz,cell_area_um2,6754.1
owasco_btb-900mhz,core_area_um2,23813.2
owasco_btb-900mhz,die_area_um2,25194.2
owasco_btb-900mhz,excepted_endpoints,0
owasco_btb-900mhz,exceptions,1
owasco_btb-900mhz,hold_slack_ns,0.004954
owasco_btb-900mhz,period_ns,1.111
owasco_btb-900mhz,power_mw,66.8543
owasco_btb-900mhz,setup_slack_ns,0.077973
owasco_btb-900mhz,synth_cells,40288
owasco_btb-900mhz,timed_endpoints,37447
owasco_btb-900mhz,wire_length_um,440215
owasco_btb-base,bench_cycles,5291
owasco_btb-base,bench_lookups_per_cycle,1
owasco_btb-base,cell_area_um2,6692.25
owasco_btb-base,core_area_um2,23813.2
owasco_btb-base,die_area_um2,25194.2
owasco_btb-base,excepted_endpoints,0
owasco_btb-base,exceptions,1
owasco_btb-base,hold_slack_ns,0.00377
owasco_btb-base,period_ns,1.25
owasco_btb-base,power_mw,59.2476
owasco_btb-base,setup_slack_ns,0.085269
owasco_btb-base,synth_cells,40179
owasco_btb-base,timed_endpoints,37618
owasco_btb-base,wire_length_um,417108
owasco_btb-compact,bench_cycles,5291
owasco_btb-compact,bench_lookups_per_cycle,1
owasco_btb-compact,cell_area_um2,6634.48
owasco_btb-compact,core_area_um2,18440.8
owasco_btb-compact,die_area_um2,19658.5
owasco_btb-compact,excepted_endpoints,0
owasco_btb-compact,exceptions,1
owasco_btb-compact,hold_slack_ns,0.005704
owasco_btb-compact,period_ns,1.25
owasco_btb-compact,power_mw,59.5597
owasco_btb-compact,setup_slack_ns,0.076301
owasco_btb-compact,synth_cells,40179
owasco_btb-compact,timed_endpoints,37447
owasco_btb-compact,wire_length_um,418580
owasco_btb-eco,bench_cycles,5291
owasco_btb-eco,bench_lookups_per_cycle,0.9982
owasco_btb-eco,cell_area_um2,6699.77
owasco_btb-eco,core_area_um2,23813.2
owasco_btb-eco,die_area_um2,25194.2
owasco_btb-eco,eco_cells_changed,59
owasco_btb-eco,excepted_endpoints,0
owasco_btb-eco,exceptions,1
owasco_btb-eco,hold_slack_ns,0.00573
owasco_btb-eco,period_ns,1.25
owasco_btb-eco,power_mw,59.2983
owasco_btb-eco,setup_slack_ns,0.076494
owasco_btb-eco,synth_cells,40916
owasco_btb-eco,timed_endpoints,37658
owasco_btb-eco,wire_length_um,418395
owasco_btb-metal,bench_cycles,5291
owasco_btb-metal,bench_lookups_per_cycle,0.9982
owasco_btb-metal,cell_area_um2,6692.25
owasco_btb-metal,core_area_um2,23813.2
owasco_btb-metal,die_area_um2,25194.2
owasco_btb-metal,excepted_endpoints,0
owasco_btb-metal,exceptions,1
owasco_btb-metal,hold_slack_ns,0.004206
owasco_btb-metal,metal_cells_changed,0
owasco_btb-metal,period_ns,1.25
owasco_btb-metal,power_mw,59.2886
owasco_btb-metal,setup_slack_ns,0.06888
owasco_btb-metal,synth_cells,40916
owasco_btb-metal,timed_endpoints,37634
owasco_btb-metal,wire_length_um,418471
