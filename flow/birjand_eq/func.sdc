source /opt/signoff/sdc.tcl

# core clock, ps
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 4069 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode is low in functional operation, and shift.sdc holds it high.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in sign-off's functional mode. The flow leaves it free, so
# that the shift paths get hold repair. Its own setup belongs to the 200 MHz
# shift clock (shift.sdc), because it switches only between shift and
# capture, so the flow times only its hold at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# pin drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Every
# port is registered next to its pin, so each budget binds one pin-to-flop
# path.
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# pilot intake
set_input_delay {*}$core -max 460 [get_ports {pilot_valid pilot_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pilot_valid pilot_data[*]}]
set_output_delay {*}$core -max 460 [get_ports pilot_ready]
set_output_delay {*}$core -min 0 [get_ports pilot_ready]

# symbol data fetch
set_input_delay {*}$core -max 510 [get_ports {data_req_ready data_rsp_valid data_rsp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {data_req_ready data_rsp_valid data_rsp_data[*]}]
set_output_delay {*}$core -max 510 [get_ports {data_req_valid data_req_addr[*]}]
set_output_delay {*}$core -min 0 [get_ports {data_req_valid data_req_addr[*]}]

# demapper output
set_output_delay {*}$core -max 410 [get_ports {dmp_valid dmp_data[*] dmp_symbol[*] dmp_last}]
set_output_delay {*}$core -min 0 [get_ports {dmp_valid dmp_data[*] dmp_symbol[*] dmp_last}]

# register port
set_input_delay {*}$register_side -max 1800 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports carry nothing in this mode and are timed in shift.sdc. Chain 1
# is on reg_clk, the others on clk. scan_en counts from clk, and its paths
# to reg_clk flops are bounded with the register port's crossing below. A
# budget of 200 ps leaves most of the period to the wires between the north
# pins and the partitions' scan pins.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain != 1} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_side -max 200 [get_ports {scan_in[1]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$register_side -max 200 [get_ports {scan_out[1]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[1]}]
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Both resets are asynchronous at their pins and reach only the reset
# synchronizers and the core-up flag, whose fall reaches only the output
# gates and the STATUS synchronizer. Each is referred to its own clock,
# and its release must reach the synchronizers within one core period. The
# synchronizers absorb any phase, so the pins have no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay 1017.25 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register port crosses between reg_clk and clk by a four-phase
# handshake through two-flop synchronizers, and the address, data and read
# registers stay stable from request to acknowledge. A bound of one core
# period keeps the held data ahead of the synchronized request or
# acknowledge, which arrives at least one core cycle after it.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The synchronizers and the held data allow any skew between the clocks,
# so the crossing has no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
