source /opt/signoff/sdc.tcl

# shift clocks, ps
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode: every clock gate is open and the reset synchronizers are
# bypassed. Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# scan_en is not held here. Its fall from shift to capture must reach every
# scan flop within one shift period, so it is timed as an input on clk like
# the other pins, and each flop's D and SI paths are both timed.

# pin drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Chain 1 and the register port are on reg_clk, everything else on clk.
# Each port gets half the shift period outside the block.
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set budget 2500
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[1]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[1]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match reg_* $name] && $name ni {scan_in[1] test_mode rst_n}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match reg_* $name] && $name ne "scan_out\[1\]"} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_side -max $budget $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max $budget $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# The register-port handshake still joins the two clocks, although no
# transfer runs while the chains shift. It keeps a bound of one shift period
# and no hold check, for the reasons given in the functional mode.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
