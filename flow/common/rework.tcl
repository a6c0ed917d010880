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
# A round without violations gives the stage's database; one with
# violations saves its own for the next round, and the last one fails.
proc finish_round {round last violations antennas} {
  if {$violations == 0 && $antennas == 0} {
    save_stage 13_rework
    return
  }
  save_stage 13_rework_$round
  if {$round >= $last} {
    error "rework: $violations router and $antennas antenna violations after round $round of $last"
  }
  puts "rework: round $round leaves $violations router and $antennas antenna violations, routed again in round [expr {$round + 1}]"
}

# The routing runs in rounds, each in a session of its own (a second call
# of the router in one session rejects the freed nets' guides, DRT-0218):
# round 1 repairs and routes the changed nets; a later round opens the
# previous round's database and routes the nets in its violations again,
# the held nets among them, up to REWORK_ROUNDS rounds.
set round [expr {[info exists ::env(REWORK_ROUND)] ? $::env(REWORK_ROUND) : 1}]
set last $::env(REWORK_ROUNDS)
if {$round ne "extract" && $round > 1} {
  set previous $build/13_rework_[expr {$round - 1}]
  if {![file exists $previous.odb]} {
    error "rework: round $round without the database of round [expr {$round - 1}]"
  }
  open_clocked_stage 13_rework_[expr {$round - 1}]
  set block [ord::get_db_block]
  set nets {}
  foreach name [report_nets $build/reports/13_rework_drc_[expr {$round - 1}].rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "rework: net $name of the violations is not in the database"
    }
    dict set nets $name $net
  }
  # A cell that legalization put against a memory's side leaves its pins
  # no route clear of the memory's obstruction (on the lane, the last four
  # violations of round 2, all spacing to one pilot memory). Such cells on
  # the violations' nets move 1 um away from the memory, and their nets are
  # routed again with the rest.
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.5 * $dbu)}]
  set shift [expr {round(1.0 * $dbu)}]
  set states [instance_states]
  set moved 0
  global_route -start_incremental
  set handle [open $build/reports/13_rework_drc_[expr {$round - 1}].rpt]
  set text [read $handle]
  close $handle
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set macro ""
    set names {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro [$inst getBBox]
        }
      } elseif {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    if {$macro eq ""} {
      continue
    }
    foreach name $names {
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $margin} {
          $inst setLocation [expr {$x + $shift}] $y
          incr moved
        } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $margin} {
          $inst setLocation [expr {$x - $shift}] $y
          incr moved
        }
      }
    }
  }
  # Held nets whose global routes pass within 1.5 um of a violation are
  # routed again too, so that the router has room to move the nets in it
  # (on the lane, three nets kept their spacing violations at a memory's
  # corner in round 3 while their neighbours were held).
  set reach [expr {round(1.5 * $dbu)}]
  set windows {}
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  if {[llength $windows] == 0} {
    error "rework: no violation box read from the last round's report"
  }
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        incr near
        break
      }
    }
  }
  puts "rework: $near held nets near the violations are routed again too"
  if {$moved > 0} {
    set changed [place_changed $states detailed_placement]
    set nets [dict merge $nets [nets_of $changed]]
    puts "rework: $moved cells moved off a memory's side, [llength $changed] cells changed"
  }
  global_route -end_incremental -congestion_report_file $build/reports/13_rework_congestion.rpt
  puts "rework: round $round routes the [dict size $nets] nets of the last round's violations again"
  set drc $build/reports/13_rework_drc_$round.rpt
  lassign [route_changed $nets $drc $::env(REWORK_ROUTE_PASSES) 1] violations seconds freed rounds
  set antennas [check_antennas -report_file $build/reports/13_rework_antennas.txt]
  set file [open $build/reports/13_rework.txt a]
  puts $file "round $round: nets routed again [dict size $nets] in $seconds s, router violations $violations, antenna violations $antennas"
  close $file
  finish_round $round $last $violations $antennas
  exit
}

# The extraction runs in a session of its own (REWORK_ROUND extract),
# because extract_parasitics rewrites every net's wire in the database into
# another form, and in that form a clock net's segments of its non-default
# rule partly lose the rule: the lane's rework of 207cea5, which extracted
# and saved in one session, saved every held clock net so (clk: 112 wire
# opcodes before, 20 after), and sign-off found 5,941 Min_Area violations
# on M2 and 1,746 V1.M2.EN.2 at them (runs/second_pass_partitions.rst).
set spef $build/12_fix.spef
if {$round eq "extract"} {
  read_db $build/12_fix.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
open_clocked_stage 12_fix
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

# Clock pins over the slew limit move to the nearest buffer at the same
# depth of the same tree, and the nets of both buffers are routed again. On
# the lane the routed repair's buffer for one pilot flop hung on a leaf on
# the far side of the pilot memories, whose wire round them read 450 ps at
# SS at that buffer's input, while a leaf of the same clock gate stood
# 10 um away. A clock net is repaired so rather than buffered, since the
# slew repair's BUFx2 pair clocked that flop 180 ps late.
proc clock_root {inst} {
  set depth 0
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    incr depth
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    set inst [$driver getInst]
  }
  return [list [$inst getName] $depth]
}

proc move_far_clock_pins {limit} {
  set block [ord::get_db_block]
  set far {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set slew [get_property $pin slew_max_rise]
      if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
          && [string is double -strict $slew] && $slew > $limit} {
        lappend far $iterm
      }
    }
  }
  set trees {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend trees [clock_root $inst] $inst
  }
  set touched {}
  foreach iterm $far {
    set old [[$iterm getNet] getFirstOutput]
    set source [$old getInst]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    lassign [$source getLocation] sx sy
    set old_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set best_distance $old_distance
    foreach other [dict get $trees [clock_root $source]] {
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < 0.5 * $old_distance && $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "rework: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over the limit, no nearer buffer in its tree"
      continue
    }
    set net [[$best findITerm Y] getNet]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    dict set touched [$net getName] $net
    $iterm disconnect
    $iterm connect $net
    set dbu [$block getDbUnitsPerMicron]
    puts [format "rework: clock pin %s/%s moved from %s (%.1f um) to %s (%.1f um)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName] \
      [expr {double($old_distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  return $touched
}

set before [figures]
puts [format "rework: before, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$before]

set states [instance_states]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# register clock pins over the limit, as in the repair stage
split_slow_clock_pins $::env(FIX_CLOCK_SLEW) clock_rework
set clock_nets [move_far_clock_pins [expr {(1.0 - $::env(REWORK_SLEW_MARGIN) / 100.0) * $::env(SLEW_LIMIT)}]]

# repair_design reads a routed net's slew from its extraction but plans
# buffers on its own estimate, so each net still over the limit is repaired
# again alone, its wires cut to half its span, with a 40% slew margin (as
# the top level's repair does).
# The limit here is SLEW_LIMIT less REWORK_SLEW_MARGIN percent: the routing
# that follows moves each net's slew from the extraction that the repair
# read. Repaired to the limit itself, the lane's first final database had 30
# pins over 320 ps at SS after that routing, the worst at 350.2 ps, 9.4% over
# (runs/second_pass_partitions.rst). The limit is set back before hold repair.
set_max_transition [expr {(1.0 - $::env(REWORK_SLEW_MARGIN) / 100.0) * $::env(SLEW_LIMIT)}] [current_design]
repair_design -slew_margin 0 -cap_margin 0
repair_slew_nets
set_max_transition $::env(SLEW_LIMIT) [current_design]
set designed [figures]
puts [format "rework: slew repaired, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$designed]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 1
set after [figures]
puts [format "rework: hold repaired, setup %.1f ps (TNS %.1f), hold %.2f ps (TNS %.2f), %d slew violations" {*}$after]

set changed [place_changed $states detailed_placement]
set nets [dict merge [nets_of $changed] $clock_nets]
puts "rework: [llength $changed] cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/13_rework_congestion.rpt

# The changed nets are routed while every other net is held as a fixed
# copy of its wires, so that the router rips up no unchanged net: the
# repair stage's incremental routing stopped twice on the lane at a pin of
# an unchanged register that it had ripped up and found without access
# points (DRT-1231). Computing every pin's access first (pin_access) gave
# the lane 869,303 violations at a third of the router's first pass with
# the other nets held, and 1,869,884 at nine tenths with them free.
#
# With REWORK_ROUTE full, every net is routed again from its global route
# and none is held. Routing the changed nets alone left an M2 spacing
# violation 13 nm from a pilot memory's side in every round on the lane,
# while routing every net from the global routes had ended clean in the
# repair stage (runs/second_pass_partitions.rst). The clock nets are routed
# too, though their arrivals then move by a few ps from those that the
# repair read: held, they left 246 corner and end-of-line spacing markers
# against signal nets on the lane, which sign-off found and the router's
# own check did not.
if {$::env(REWORK_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    # a net without a global route has nothing to route (one pin)
    if {[llength [$net getGuides]] == 0} {
      if {[$net getWire] ne "NULL"} {
        error "rework: [$net getName] has wires but no global route"
      }
      continue
    }
    dict set nets [$net getName] $net
  }
  puts "rework: every net routed again, [dict size $nets] nets"
} elseif {$::env(REWORK_ROUTE) ne "changed"} {
  error "rework: REWORK_ROUTE is $::env(REWORK_ROUTE), not full or changed"
}
lassign [route_changed $nets $build/reports/13_rework_drc_1.rpt $::env(REWORK_ROUTE_PASSES) 1] \
  violations seconds freed rounds
set antennas [check_antennas -report_file $build/reports/13_rework_antennas.txt]

set file [open $build/reports/13_rework.txt w]
puts $file "repair on the routed repair's extraction, flow constraints, SS and FF, estimates on new nets"
puts $file [format "%-16s %10s %10s %10s %10s %6s" "" setup_wns setup_tns hold_wns hold_tns slew]
foreach {label values} [list before $before "slew repaired" $designed "hold repaired" $after] {
  puts $file [format "%-16s %10.1f %10.1f %10.2f %10.2f %6d" $label {*}$values]
}
puts $file "cells changed [llength $changed], nets routed again [dict size $nets] in $seconds s"
foreach inst $changed {
  puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "round 1: router violations $violations, antenna violations $antennas"
close $file
finish_round 1 $last $violations $antennas
