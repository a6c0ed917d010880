source $::env(FLOW_COMMON)/clocked.tcl
set eco_procedures_only 1
source $::env(FLOW_COMMON)/eco.tcl

# Threshold swaps leave a few endpoints that need a cell of their own: hold
# on scan-in pins whose launch and capture sit on leaves far apart, and a
# scan-out path of 200 um in the functional mode. Repair inserts and sizes
# on the routed database and routes the changed nets again.
# The routing runs in rounds, each in a session of its own (a second call
# of the router in one session rejects the freed nets' guides, DRT-0218).
# Round 1 repairs, saves the database with the planned nets' wires removed
# (12_fix_routing) and routes. The router can stop in a later pass on a pin
# of an untouched net that it ripped up and finds without an access point
# (DRT-1231; on the tracker at a scan-enable pin, 21 minutes in); the stage
# then reads each such pin from the round's log into
# reports/12_fix_access.txt, and the next round opens 12_fix_routing,
# removes those pins' nets' wires as well and routes again, up to
# FIX_ROUNDS rounds.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
proc route_round {round nets} {
  global build
  set drc $build/reports/12_fix_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set violations [count_violations $drc]
  set antennas [check_antennas -report_file $build/reports/12_fix_antennas.txt]
  set file [open $build/reports/12_fix.txt a]
  puts $file "round $round: nets routed again [dict size $nets] ($::env(FIX_ROUTE)), router violations $violations, antenna violations $antennas"
  close $file
  if {$violations > 0 || $antennas > 0} {
    error "fix: $violations router and $antennas antenna violations after routing"
  }
  save_stage 12_fix
}
if {$round > 1} {
  if {![file exists $build/12_fix_routing.odb]} {
    error "fix: round $round without the database 12_fix_routing.odb of round 1"
  }
  read_db $build/12_fix_routing.odb
  set block [ord::get_db_block]
  set handle [open $build/reports/12_fix_nets.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fix: net $name of round 1 is not in the database"
    }
    dict set nets $name $net
  }
  set handle [open $build/reports/12_fix_access.txt]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $pins] == 0} {
    error "fix: round $round without a pin from an earlier round's DRT-1231"
  }
  set added 0
  foreach net [access_pin_nets $pins] {
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr added
    }
  }
  clear_wires $nets
  puts "fix: round $round routes [dict size $nets] nets, $added of them on the pins of DRT-1231"
  route_round $round $nets
  exit
}

open_clocked_stage 11_eco
set spef $build/11_eco.spef
read_parasitics {ss ff}
check_parasitics

proc figures {} {
  set result {}
  foreach check {max min} {
    lappend result [ps [sta::worst_slack_cmd $check]] [ps [sta::total_negative_slack_cmd $check]]
  }
  return $result
}
set before [figures]
puts [format "fix: before, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f)" {*}$before]

set states [instance_states]
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan-out ports. A chain's last register can sit 200 um from its pin, and
# the functional mode times that path against the 650 ps output budget, so
# its buffers take the fastest flavour.
set footprints {}
set faster 0
foreach port [get_ports scan_out*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set targets [swap_targets $master max]
    if {[llength $targets] > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $targets 0]]
      incr faster
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "fix: $faster scan-out buffers in a faster flavour"

# Register clock pins whose leaf wire is long get a buffer beside them.
split_slow_clock_pins $::env(FIX_CLOCK_SLEW) clock_fix

# Clock buffers at a row's end beside a macro draw their current through
# the rail's last stretch, where the VSS drop reached 0.48% at two BUFx12
# against the 0.3% share. They move inwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set margin [expr {round(3.0 * $dbu)}]
set shift [expr {round(6.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^BUFx(12|16|24)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $margin} {
      $inst setLocation [expr {$x - $shift}] $y
      incr moved
      break
    }
    if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $margin} {
      $inst setLocation [expr {$x + $shift}] $y
      incr moved
      break
    }
  }
}
puts "fix: $moved clock buffers moved away from a macro's side"
repair_design -slew_margin 0 -cap_margin 0
# Rebuffering builds its tree from the global routes, which the routed
# database does not hold for every net: on the tracker it stopped with
# RSZ-0074 (a net's routes reached 1 of its 5 pins), so there setup is
# repaired by sizing alone (FIX_SETUP_BUFFERING).
set buffering {}
if {!$::env(FIX_SETUP_BUFFERING)} {
  set buffering -skip_buffering
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -max_passes $::env(ECO_SETUP_PASSES) {*}$buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 1
set after [figures]
puts [format "fix: after, estimates on new nets, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f)" {*}$after]

set changed [place_changed $states detailed_placement]
set nets [nets_of $changed]

# A cell put beside a routed one can leave that cell's pins without an
# access point, and the router then stops in a later pass (DRT-1231, on
# the lane at a data-buffer register's D pin next to a new cell). The
# neighbours' nets are routed again too.
set reach [expr {round(0.5 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set near [$other getBBox]
    if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
      dict set neighbours [$other getName] $other
    }
  }
}
set nets [dict merge $nets [nets_of [dict values $neighbours]]]
puts "fix: [llength $changed] cells added, resized or moved, [dict size $neighbours] cells beside them, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/12_fix_congestion.rpt
# Incremental routing of those nets stopped twice on the lane in the
# router's third pass (DRT-1231, a pin of an untouched register with no
# access point computed), so the lane routes every net again from the
# global routes (FIX_ROUTE full), as its routing stage does.
if {$::env(FIX_ROUTE) eq "full"} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  puts "fix: every net's wires removed, [dict size $nets] nets routed again"
} elseif {$::env(FIX_ROUTE) ne "incremental"} {
  error "fix: FIX_ROUTE is $::env(FIX_ROUTE), not full or incremental"
}
clear_wires $nets

set file [open $build/reports/12_fix.txt w]
puts $file "repair of the routed database, flow constraints, SS and FF, extracted parasitics before, estimates on new nets"
puts $file [format "%-10s %10s %10s %10s %10s" "" setup_wns setup_tns hold_wns hold_tns]
puts $file [format "%-10s %10.1f %10.1f %10.2f %10.2f" before {*}$before]
puts $file [format "%-10s %10.1f %10.1f %10.2f %10.2f" after {*}$after]
puts $file "cells changed [llength $changed], cells beside them [dict size $neighbours], nets routed again [dict size $nets] ($::env(FIX_ROUTE))"
foreach inst $changed {
  puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
close $file
set file [open $build/reports/12_fix_nets.txt w]
puts $file [join [dict keys $nets] "\n"]
close $file
write_db $build/12_fix_routing.odb
route_round 1 $nets
