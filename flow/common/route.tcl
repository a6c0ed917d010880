source $::env(FLOW_COMMON)/clocked.tcl
open_clocked_stage 9_grt ss

detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set antennas [check_antennas -report_file $build/reports/10_antennas.txt]
puts "antenna violations: $antennas"

save_stage 10_route
