# congestion probe on a placed top level, without the clock tree; run with PROBE_OUT set
source $::env(FLOW_DIR)/views.tcl
open_top_stage 5_place
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 10 -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
write_guides $::env(PROBE_OUT)/guides.txt
