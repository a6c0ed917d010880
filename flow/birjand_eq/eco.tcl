source $::env(FLOW_DIR)/views.tcl

set spef $build/8_route.spef

# Extraction reorders the routed wires and drops the router's patches, so
# the routed database is extracted in a session of its own and the repair
# session reads it as the router wrote it.
if {[info exists ::env(ECO_ROLE)] && $::env(ECO_ROLE) eq "extract"} {
  read_db $build/8_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
if {![file exists $spef]} {
  error "eco: no parasitics $spef, run with ECO_ROLE=extract first"
}

set started [clock seconds]
set ::clock_tree_built 1
open_top_stage 8_route {ss ff}
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
file delete $spef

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
  return $figures
}

proc print_figures {label figures} {
  puts [format "eco %s: setup %s ps, hold %s ps (SS %s, FF %s), hold TNS %s ps, %d hold endpoints below zero" \
    $label [dict get $figures setup_wns_ps] [dict get $figures hold_wns_ps] \
    [dict get $figures hold_wns_ss_ps] [dict get $figures hold_wns_ff_ps] \
    [dict get $figures hold_tns_ps] [dict get $figures hold_failing_endpoints]]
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

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
if {$room > 0} {
  set percent [format %.3f [expr {100.0 * $room / $instances}]]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
      -max_buffer_percent $percent} message]} {
    puts "eco: hold repair stopped: $message"
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
set repaired [timing_figures]
print_figures "repaired, new nets unextracted" $repaired

# repair_timing counts a chain of buffers on one pin as one, so the share
# is measured again on the cells themselves
lassign [hold_share] held held_area cell_area
set share [expr {100.0 * $held_area / $cell_area}]
puts [format "eco: %d cells added, %d hold buffers, %.2f%% of cell area" [llength $added] $held $share]
if {$share >= 10.0} {
  error "eco: hold buffers reach [format %.2f $share]% of cell area"
}

# Only the new buffers may move when legalized, so that no routed cell
# loses its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations placement violations"
}

# every net on a new buffer is routed again
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt -allow_congestion

# Nets on pins next to the new cells, though untouched, can stop the router
# with DRT-1231 (a pin without access point). Their wires are removed as
# well and the router runs again.
proc access_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach token [regexp -all -inline {[^\s(),]+} $line] {
      set token [string trimright $token .:]
      set net [$block findNet $token]
      if {$net eq "NULL" && [string first / $token] > 0} {
        set iterm [$block findITerm $token]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set drc_report $build/reports/9_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  set code [catch {tee -variable route_log $command} message]
  if {$code == 0} {
    break
  }
  set nets [access_nets $route_log]
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$cleared == 0 || $attempt == 3} {
    error "eco: detailed routing stopped: $message"
  }
  puts "eco: routing again after DRT-1231, $cleared more nets cleared: [dict keys $nets]"
}
set route_violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set route_violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

set antennas [check_antennas -report_file $build/reports/9_eco_antennas.txt]
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations placement violations after routing"
}

save_stage 9_eco

# slack on the written database, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_eco.spef
}
file delete $build/9_eco.spef
set after [timing_figures]
lassign [hold_share] held_after held_area cell_area
set minutes [expr {([clock seconds] - $started) / 60.0}]

set file [open $build/reports/9_eco.txt w]
puts $file "hold repair on the routed database, SS and FF, extracted parasitics"
puts $file [format "%-26s %10s %10s %10s %10s %10s %10s" "" setup_wns setup_tns hold_wns hold_tns hold_ss hold_ff]
foreach {label figures} [list before $before "repaired, unextracted" $repaired "routed, extracted" $after] {
  puts $file [format "%-26s %10s %10s %10s %10s %10s %10s" $label {*}[lmap key \
    {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps hold_wns_ss_ps hold_wns_ff_ps} {dict get $figures $key}]]
}
puts $file ""
puts $file [format "hold buffers %d to %d, %.2f%% of %.1f um2 cell area" $held_before $held_after \
  [expr {100.0 * $held_area / $cell_area}] $cell_area]
puts $file "nets routed again [dict size $changed], router violations $route_violations, antenna violations $antennas"
puts $file [format "run time %.1f min" $minutes]
puts $file ""
close $file
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/9_eco.txt
report_checks -path_delay max -group_path_count 10 -format end >> $build/reports/9_eco.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build/reports/9_eco.txt

set metrics [open $build/reports/9_eco.metrics w]
dict for {key value} $after {
  puts $metrics "$key $value"
}
foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
  puts $metrics "before_$key [dict get $before $key]"
}
puts $metrics "hold_buffers_added [expr {$held_after - $held_before}]"
puts $metrics "hold_buffers $held_after"
puts $metrics "hold_buffer_pct [format %.2f [expr {100.0 * $held_area / $cell_area}]]"
puts $metrics "cell_area_um2 [format %.1f $cell_area]"
puts $metrics "route_violations $route_violations"
puts $metrics "antenna_violations $antennas"
puts $metrics "minutes [format %.1f $minutes]"
close $metrics

print_figures before $before
print_figures after $after
puts [format "eco: %d hold buffers added, %d router violations, %d antenna violations, %.1f min" \
  [expr {$held_after - $held_before}] $route_violations $antennas $minutes]
