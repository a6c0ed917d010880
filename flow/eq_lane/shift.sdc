source /opt/signoff/sdc.tcl

# shift clock, ps
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have only a typical view, so they take a 10% derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Shift mode: every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held here. Its fall from shift to capture must reach every
# scan flop within one shift period, so it takes the budget of the other
# inputs below, and each flop's D and SI paths are both timed.

# pin drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# the same share of the period as in the functional mode
set outside [at_mean_arrival clk]
set budget 3200
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
