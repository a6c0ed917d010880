source $::env(FLOW_COMMON)/clocked.tcl
open_clocked_stage 14_swap

filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

# Extraction reorders the routed wires and drops the router's patches, so
# the database and the DEF are written ahead of it.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

write_sdc -no_timestamp $build/final.sdc

set file $build/reports/final.txt
report_worst_slack -max -digits 1 > $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_design_area >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 10 -format end >> $file
report_checks -path_delay min -group_path_count 10 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file

set metrics [open $build/reports/final.metrics w]
puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $metrics "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $metrics

set report [open $build/reports/final_clock.txt w]
report_clock_classes $report "routed, extracted, worst corner"
close $report
puts "final: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
