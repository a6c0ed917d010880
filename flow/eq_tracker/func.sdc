source /opt/signoff/sdc.tcl

# core clock, ps
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory has only a typical view, so it takes a 10% derate.
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Test controls are held low in sign-off's functional mode. The flow leaves
# them free, so that scan shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Scan enable is held low in sign-off's functional mode and timed at the
# shift clock in shift.sdc, where 3200 ps of the 5 ns period lie outside the
# partition. The flow bounds its fan-out to 1750 ps inside, on top of the
# functional input budget that the bound counts from, so that the enable
# gets a tree for the shift clock and not for 983 MHz.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 2400 -from [get_ports scan_en]
}

# pin drive and load; the abstract leaves the drive to the top level's cells
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every port is registered next to its pin. The top level gets 650 ps of the
# period for its launch or capture register and its wire to the pin, and the
# tracker keeps the rest, measured from the mean clock arrival.
set outside [at_mean_arrival clk]
set budget 650

# pilot words
set_input_delay {*}$outside -max $budget [get_ports {pil_valid pil_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pil_valid pil_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports pil_credit]
set_output_delay {*}$outside -min 0 [get_ports pil_credit]

# registers and lane status
set_input_delay {*}$outside -max $budget [get_ports {cfg_* sts_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* sts_*}]

# coefficient broadcast and covariance writes
set_output_delay {*}$outside -max $budget [get_ports {bc_* cov_*}]
set_output_delay {*}$outside -min 0 [get_ports {bc_* cov_*}]

# reset and test
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
