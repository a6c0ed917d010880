source $::env(FLOW_DIR)/views.tcl

set ::clock_tree_built 1
open_top_stage 7_grt ss
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set antennas [check_antennas -report_file $build/reports/8_antennas.txt]
puts "antenna violations: $antennas"

save_stage 8_route
