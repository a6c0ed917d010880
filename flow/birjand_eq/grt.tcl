source $::env(FLOW_DIR)/views.tcl

# from the tree on, port budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_top_stage 6_cts {ss ff}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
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
global_route -start_incremental
# repair_design and hold repair against the global routes had not finished
# their first pass after 30 and 20 min on the top level's long band nets, so
# design rules and hold rest on the repair after the tree.
if {$::env(GRT_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_repair.rpt -allow_congestion

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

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
