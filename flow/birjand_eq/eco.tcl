source $::env(FLOW_DIR)/views.tcl
set eco_procedures_only 1
source $::env(FLOW_COMMON)/eco.tcl

# The stage runs in roles, one session each: extract writes the parasitics
# of ECO_INPUT, repair edits and routes the routed database, and a mode and
# corner such as func_ff checks the repaired one.
set role [expr {[info exists ::env(ECO_ROLE)] ? $::env(ECO_ROLE) : "repair"}]

# Extraction reorders the routed wires and drops the router's patches, so
# each database is extracted in a session of its own and the others read
# it as the router wrote it.
if {$role eq "extract"} {
  set input $::env(ECO_INPUT)
  read_db $build/$input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$input.spef
  exit
}

proc read_extracted {input corners} {
  set spef $::build/$input.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: no parasitics $spef, run with ECO_ROLE=extract first"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc electrical_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {[regexp {^(func|shift)_(ss|ff)$} $role -> mode corner]} {
  read_libraries $corner
  read_partition_libraries $corner
  read_db $build/9_eco.odb
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, which would leave the gated registers untimed in shift mode.
  # test_mode is held at 0 instead, and the gates' enables stay free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mode]
  }
  read_extracted 9_eco $corner
  check_parasitics

  set hold [ps [sta::worst_slack_cmd min]]
  set setup [ps [sta::worst_slack_cmd max]]
  lassign [electrical_counts] slew capacitance

  set failures {}
  if {$hold < 0} {
    lappend failures [format "hold %.2f ps below zero" $hold]
  }
  if {$setup < 0} {
    lappend failures [format "setup %.2f ps below zero" $setup]
  }
  if {$slew > 0 || $capacitance > 0} {
    lappend failures "$slew slew and $capacitance capacitance violations"
  }

  set file [open $build/reports/9_eco_${mode}_$corner.txt w]
  puts $file "$mode mode at [string toupper $corner], extracted parasitics of the repaired database"
  puts $file [format "setup %.2f ps, hold %.2f ps, slew violations %d, capacitance violations %d" \
    $setup $hold $slew $capacitance]
  puts $file "failures: [llength $failures]"
  close $file
  report_checks -path_delay min -group_path_count 5 -format end >> $build/reports/9_eco_${mode}_$corner.txt
  report_checks -path_delay max -group_path_count 5 -format end >> $build/reports/9_eco_${mode}_$corner.txt
  report_check_types -max_slew -max_capacitance -violators >> $build/reports/9_eco_${mode}_$corner.txt
  puts [format "eco check %s %s: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
    $mode $corner $setup $hold $slew $capacitance]
  if {[llength $failures] > 0} {
    error "eco: $mode at $corner misses its aims: [join $failures {, }]"
  }
  exit
}
if {$role ne "repair"} {
  error "eco: unknown role $role"
}

set started [clock seconds]
set ::clock_tree_built 1
open_top_stage 8_route {ss ff}
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_extracted 8_route {ss ff}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_figures {} {
  set figures {}
  foreach {name check} {setup max hold min} {
    dict set figures ${name}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
    dict set figures ${name}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
  }
  foreach corner {ss ff} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
    dict set figures hold_wns_${corner}_ps [format %.1f [get_property $path slack]]
  }
  set failing [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]
  dict set figures hold_failing_endpoints [llength $failing]
  lassign [electrical_counts] slew capacitance
  dict set figures slew_violations $slew
  dict set figures cap_violations $capacitance
  return $figures
}

proc print_figures {label figures} {
  puts [format "eco %s: setup %s ps, hold %s ps (SS %s, FF %s), hold TNS %s ps, %d hold endpoints below zero" \
    $label [dict get $figures setup_wns_ps] [dict get $figures hold_wns_ps] \
    [dict get $figures hold_wns_ss_ps] [dict get $figures hold_wns_ff_ps] \
    [dict get $figures hold_tns_ps] [dict get $figures hold_failing_endpoints]]
  puts [format "eco %s: %d slew and %d capacitance violations" $label \
    [dict get $figures slew_violations] [dict get $figures cap_violations]]
}

# Hold buffers and cell area as the level's share is counted: taps, fill,
# decap and the partitions aside, hold buffers by repair_timing's names.
proc hold_share {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells 0.0
  set held 0
  set held_area 0.0
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold\d+$} [lindex [split [string map {\\ {}} [$inst getName]] /] end]]} {
      incr held
      set held_area [expr {$held_area + $area}]
      dict incr masters $name
    }
  }
  return [list $held $held_area $cells $masters]
}

set before [timing_figures]
print_figures before $before
lassign [hold_share] held_before held_area cell_area hold_masters
puts [format "eco: %d hold buffers, %.1f of %.1f um2 (%.2f%%)" $held_before $held_area $cell_area \
  [expr {100.0 * $held_area / $cell_area}]]

# Hold-buffer budget. The specification allows hold buffers under 10% of
# the level's cell area. The cap stays half a point below that, because
# repair_timing's own count can fall short of the cells it adds.
set share_cap 0.095
set hold_cell BUFx2_ASAP7_75t_R
if {[dict size $hold_masters] > 0} {
  set hold_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0]
}
set master [[ord::get_db] findMaster $hold_cell]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set room [expr {int(floor(($share_cap * $cell_area - $held_area) / ($buffer_area * (1 - $share_cap))))}]
# repair_timing counts its limit against every instance, taps and blocks included
set instances [llength [$block getInsts]]
puts "eco: room for $room $hold_cell under [expr {100 * $share_cap}]% of cell area"

set states [instance_states]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# Slew and capacitance. test_mode is constant in both modes, so timing
# gives its net no slew, yet sign-off's electrical check reads one; its
# case is lifted while the design is repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports test_mode]

# repair_design reads the slew of a routed net from its extraction but
# plans buffers on its own wire estimate, which finds nothing wrong with
# the 130 to 170 um routes that remain over the limit. Each such net is
# repaired again alone, its wires cut to half its span from driver to
# farthest load, with a 40% slew margin.
repair_slew_nets
set designed [timing_figures]
print_figures "slew and capacitance repaired" $designed
report_check_types -max_slew -max_capacitance -violators > $build/reports/9_eco_electrical.txt

# setup by sizing only
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp -max_passes $::env(ECO_SETUP_PASSES)
set sized [timing_figures]
print_figures "setup sized" $sized

if {$room > 0} {
  set percent [format %.3f [expr {100.0 * $room / $instances}]]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $percent
}
set repaired [timing_figures]
print_figures "hold repaired, new nets unextracted" $repaired

# repair_timing counts a chain of buffers on one pin as one, so the share
# is measured again on the cells themselves
lassign [hold_share] held held_area cell_area
set share [expr {100.0 * $held_area / $cell_area}]
puts [format "eco: %d hold buffers, %.2f%% of cell area" $held $share]
if {$share >= 10.0} {
  error "eco: hold buffers reach [format %.2f $share]% of cell area"
}

set changed [place_changed $states legalize]
set nets [nets_of $changed]
puts "eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets on them to route again"
clear_wires $nets
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt -allow_congestion

lassign [route_changed $nets $build/reports/9_eco_drc.rpt $::env(ECO_ROUTE_PASSES) $::env(ECO_ROUTE_ROUNDS)] \
  route_violations route_seconds freed rounds
set antennas [check_antennas -report_file $build/reports/9_eco_antennas.txt]
set placement [check_placement -verbose]
set minutes [expr {([clock seconds] - $started) / 60.0}]

set file [open $build/reports/9_eco.txt w]
puts $file "repair of the routed database, func flow constraints, SS and FF, extracted parasitics before, estimates on new nets"
puts $file [format "%-28s %9s %9s %9s %9s %9s %9s %6s %6s" "" setup_wns setup_tns hold_wns hold_tns hold_ss hold_ff slew cap]
foreach {label figures} [list "routed" $before "slew and capacitance" $designed "setup sized" $sized \
    "hold repaired" $repaired] {
  puts $file [format "%-28s %9s %9s %9s %9s %9s %9s %6s %6s" $label {*}[lmap key \
    {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps hold_wns_ss_ps hold_wns_ff_ps slew_violations cap_violations} \
    {dict get $figures $key}]]
}
puts $file ""
puts $file [format "hold buffers %d to %d, %.2f%% of %.1f um2 cell area" $held_before $held $share $cell_area]
puts $file "cells changed [llength $changed], nets routed again [expr {[dict size $nets] + $freed}] ($freed held at first) in $route_seconds s"
puts $file [format "%-8s %12s %12s %12s" round routed_nets violations seconds]
set round 0
foreach figures $rounds {
  puts $file [format "%-8d %12d %12d %12d" [incr round] {*}$figures]
}
puts $file "router violations $route_violations, antenna violations $antennas, placement violations $placement"
puts $file [format "run time %.1f min" $minutes]
close $file

set metrics [open $build/reports/9_eco.metrics w]
foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
  puts $metrics "before_$key [dict get $before $key]"
  puts $metrics "repaired_$key [dict get $repaired $key]"
}
puts $metrics "hold_buffers $held"
puts $metrics "hold_buffer_pct [format %.2f $share]"
puts $metrics "changed_cells [llength $changed]"
puts $metrics "routed_nets [expr {[dict size $nets] + $freed}]"
puts $metrics "route_rounds [llength $rounds]"
puts $metrics "route_seconds $route_seconds"
puts $metrics "route_violations $route_violations"
puts $metrics "antenna_violations $antennas"
puts $metrics "minutes [format %.1f $minutes]"
close $metrics

if {$route_violations > 0 || $antennas > 0 || $placement > 0} {
  error "eco: $route_violations router, $antennas antenna and $placement placement violations after routing"
}
save_stage 9_eco
puts [format "eco: %d cells changed, %d nets routed in %d s, %.1f min" [llength $changed] \
  [expr {[dict size $nets] + $freed}] $route_seconds $minutes]
