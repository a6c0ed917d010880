source $::env(FLOW_COMMON)/clocked.tcl
open_clocked_stage 8_cts

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
# Overflow left after the congestion iterations is reported and left to the
# detailed router, which stops the flow if it cannot clear it.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $build/reports/9_congestion.rpt \
  -allow_congestion -verbose

# Nets without wires (ties, abutted pins) go unannotated when the routes'
# parasitics are read back, so up to 1% of the nets may be.
proc check_annotation {} {
  sta::with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "grt: unreadable parasitic annotation report: $text"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "grt: $missing unannotated and $partial partially annotated drivers of $nets nets"
  if {$missing + $partial > 0.01 * $nets} {
    error "grt: parasitics missing for [expr {$missing + $partial}] of $nets nets"
  }
}

# repair against the routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# GRT_TIMING_REPAIR 3 repairs setup on the first routes like 2, then writes
# the routes' parasitics, reads them back as annotations and repairs hold
# against them: nets that repair changes are estimated from placement and
# no net is routed again until the end. On the lane's clock-stage database
# of 8122abb this read -5.6 ps setup and -8.3 ps hold against the final
# routes with 8,765 hold buffers, where 2 (hold on placement estimates, whose
# clock wires have the estimate layer's resistance while global routing
# puts leaf nets on M2 and M3) read -19.1 and -26.5 with 7,433
# (runs/second_pass_partitions.rst).
# Setup repair runs without the reconvergence credit, which only makes it
# faster and more cautious; hold repair runs with it, as sign-off does.
# Without the credit every path pays the 5% derates on its common clock
# path twice (about 19 ps at FF on a 190 ps tree): on the lane of 7e0f562
# hold repair then found 8,500 violating endpoints and added 11,372 hold
# buffers, 12,526 of the lane's 16,795 on scan-in pins, and its detailed
# routing did not converge.
if {$::env(GRT_TIMING_REPAIR) == 3} {
  repair_design
  set sta_crpr_enabled 0
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  estimate_parasitics -global_routing -spef_file $build/9_grt_routes.spef
  estimate_parasitics -placement
  set corners {ss ff}
  foreach corner $corners {
    read_spef -corner $corner $build/9_grt_routes_$corner.spef
  }
  check_annotation
  set sta_crpr_enabled 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25
  foreach corner $corners {
    file delete $build/9_grt_routes_$corner.spef
  }
  detailed_placement
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $build/reports/9_congestion_repair.rpt -allow_congestion -verbose
} elseif {$::env(GRT_TIMING_REPAIR) == 2} {
  repair_design

  # Without the reconvergence credit, as after the tree. Hold repair
  # against the routes re-routes the changed nets after every buffer, and
  # on the lane it had not ended one iteration after 15 minutes (7,924
  # endpoints), so it runs on placement estimates.
  set sta_crpr_enabled 0
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  estimate_parasitics -placement
  set sta_crpr_enabled 1
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25
  detailed_placement
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $build/reports/9_congestion_repair.rpt -allow_congestion -verbose
} else {
  global_route -start_incremental
  repair_design
  if {$::env(GRT_TIMING_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair.rpt -allow_congestion
}

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

save_stage 9_grt
estimate_parasitics -global_routing
report_stage 9_grt

# slack against the global routes, beside the placement estimate above
estimate_parasitics -global_routing
set file [open $build/reports/9_grt_routes.metrics w]
puts $file "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file
