source $::env(FLOW_DIR)/views.tcl

# The stage runs in two sessions. The first routes, repairs against those
# routes and legalizes (7_grt_repaired); the second routes the repaired
# database again and saves it. A second global route in the session of the
# first left 1,180 of overflow in its congestion report, and the same
# database routed in a session of its own 233 (runs/present_rtl_rebuild.rst).
set session [expr {[info exists ::env(GRT_SESSION)] ? $::env(GRT_SESSION) : "repair"}]
if {$session ni {repair route}} {
  error "grt: GRT_SESSION is $session, not repair or route"
}

# from the tree on, port budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_top_stage [expr {$session eq "repair" ? "6_cts" : "7_grt_repaired"}] {ss ff}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {$session eq "route"} {
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $build/reports/7_congestion_repair.rpt \
    -allow_congestion -verbose
  save_stage 7_grt
  report_stage 7_grt

  # slack against the global routes, beside the placement estimate above
  estimate_parasitics -global_routing
  set file [open $build/reports/7_grt_routes.metrics w]
  puts $file "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $file "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $file "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  close $file
  report_checks -path_delay min -group_path_count 10 -format end > $build/reports/7_grt_hold.txt
  report_checks -path_delay max -group_path_count 10 -format end > $build/reports/7_grt_setup.txt
  exit
}
# Overflow left after the congestion iterations is reported and left to the
# detailed router.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $build/reports/7_congestion.rpt \
  -allow_congestion -verbose

# slack against the first routes, then repair and route the changed nets
estimate_parasitics -global_routing
set file [open $build/reports/7_grt_first.metrics w]
puts $file "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file
# Repair runs against the first routes without incremental routing. With
# it, each move was routed again through the congestion rounds, and neither
# setup repair (40 min) nor hold repair (20 min) finished its first pass.
# Every net is then routed again.
if {$::env(GRT_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin 0 -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 5
}
legalize

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
save_stage 7_grt_repaired
