source $::env(FLOW_COMMON)/clocked.tcl
set eco_procedures_only 1
source $::env(FLOW_COMMON)/eco.tcl

# Repair against the routed repair's own extraction. The repair stage
# plans its buffers on estimates for the nets it changes, and where it
# routes every net again (FIX_ROUTE full) every net's parasitics change: on
# the lane its +5.01 ps of hold on estimates came out as -73.8 ps at FF on
# the routes, on a scan-in pin whose capture clock the stage had given a
# buffer, and 68 pins over the 320 ps slew limit at SS remained
# (runs/second_pass_partitions.rst). This stage extracts the repaired
# database, repairs clock-pin slew, slew and hold on it, and routes the
# changed nets alone (after the full routing the lane's worst clock pin read
# 142.2 ps at TT, a pin that had been within the limit).
open_clocked_stage 12_fix
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/12_fix.spef
write_spef $spef
read_parasitics {ss ff}
check_parasitics

proc figures {} {
  set result {}
  foreach check {max min} {
    lappend result [ps [sta::worst_slack_cmd $check]] [ps [sta::total_negative_slack_cmd $check]]
  }
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  lappend result [regexp -all -line {\(VIOLATED\)} $text]
  return $result
}

set before [figures]
puts [format "rework: before, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$before]

set states [instance_states]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# register clock pins over the limit, as in the repair stage
split_slow_clock_pins $::env(FIX_CLOCK_SLEW) clock_rework

# repair_design reads a routed net's slew from its extraction but plans
# buffers on its own estimate, so each net still over the limit is repaired
# again alone, its wires cut to half its span, with a 40% slew margin (as
# the top level's repair does).
repair_design -slew_margin 0 -cap_margin 0
foreach net [slew_nets] {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  set span 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [$load instance]] getLocation] load_x load_y
    set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
  }
  rsz::repair_net_cmd $net [sta::distance_ui_sta [expr {max(20.0, 0.5 * $span / $dbu)}]] 40 0
}
set designed [figures]
puts [format "rework: slew repaired, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$designed]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 1
set after [figures]
puts [format "rework: hold repaired, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$after]

set changed [place_changed $states detailed_placement]
set nets [nets_of $changed]
puts "rework: [llength $changed] cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/13_rework_congestion.rpt

# Access points for every pin: the repair stage's incremental routing
# stopped twice on the lane at a pin of an unchanged register that had none
# (DRT-1231). The changed nets are routed with the other nets' wires in
# place; holding those as fixed copies (the top level's way) gave the lane
# 869,303 violations at a third of the router's first pass.
clear_wires $nets
pin_access
set drc $build/reports/13_rework_drc.rpt
file delete $drc
set started [clock seconds]
detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set seconds [expr {[clock seconds] - $started}]
set violations [count_violations $drc]
set antennas [check_antennas -report_file $build/reports/13_rework_antennas.txt]

set file [open $build/reports/13_rework.txt w]
puts $file "repair on the routed repair's extraction, flow constraints, SS and FF, estimates on new nets"
puts $file [format "%-16s %10s %10s %10s %10s %6s" "" setup_wns setup_tns hold_wns hold_tns slew]
foreach {label values} [list before $before "slew repaired" $designed "hold repaired" $after] {
  puts $file [format "%-16s %10.1f %10.1f %10.2f %10.2f %6d" $label {*}$values]
}
puts $file "cells changed [llength $changed], nets routed again [dict size $nets] in $seconds s"
puts $file "router violations $violations, antenna violations $antennas"
foreach inst $changed {
  puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
close $file
if {$violations > 0 || $antennas > 0} {
  error "rework: $violations router and $antennas antenna violations after routing"
}
save_stage 13_rework
