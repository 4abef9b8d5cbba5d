source /opt/signoff/sdc.tcl

# CLOCK
# The period is the speed grade's (CLOCK_PERIOD, in ps), and every port delay
# below is a share of it. Each share is rounded up to the next picosecond, so
# a delay never falls under its budget.
create_clock -name clk -period $::env(CLOCK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# Port delays count from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival clk]

proc budget {percent} {
    return [expr {int(ceil($::env(CLOCK_PERIOD) * $percent / 100.0 - 1e-6))}]
}

# WEST, FETCH UNIT
set fetch_inputs [get_ports {fetch_req_valid fetch_req_restart fetch_req_addr*}]
set fetch_outputs [get_ports {fetch_req_ready fetch_pred_*}]
set_input_delay {*}$outside -max [budget 36] $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max [budget 40] $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# NORTH, L1-I
set l1i_inputs [get_ports {l1i_fill_* l1i_access_* l1i_pf_credit*}]
set l1i_outputs [get_ports {l1i_pf0_* l1i_pf1_*}]
set_input_delay {*}$outside -max [budget 40] $l1i_inputs
set_input_delay {*}$outside -min 0 $l1i_inputs
set_output_delay {*}$outside -max [budget 44] $l1i_outputs
set_output_delay {*}$outside -min 0 $l1i_outputs

# EAST, BACK END
set be_inputs [get_ports {be_valid be_kind* be_data*}]
set be_outputs [get_ports be_ready]
set_input_delay {*}$outside -max [budget 52] $be_inputs
set_input_delay {*}$outside -min 0 $be_inputs
set_output_delay {*}$outside -max [budget 48] $be_outputs
set_output_delay {*}$outside -min 0 $be_outputs

# SOUTH, RESET AND SCAN
# scan_en is timed here and not held, because it falls before a capture at
# this clock and rises after it. The shift mode holds it high.
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set south_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [budget 52] $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max [budget 48] $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
