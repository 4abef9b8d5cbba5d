source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode is defined by the scan enable, which also opens every clock gate and holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a typical view only, so their delay arcs take 10%
# each way, and their setup and hold checks both grow by 10%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# TESTER PORTS
set outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
