source $::env(FLOW_COMMON)/clocked.tcl

# The stage runs in roles: without ECO_CHECK it repairs, with ECO_CHECK set
# to extract it extracts the repaired database, and with MODE_CORNER (such as
# func_ss) it checks one mode at one corner in a session of its own.
# ECO_SOURCE and ECO_STAGE name the routed database and the stage, by
# default the routing and 11_eco.
set role [expr {[info exists ::env(ECO_CHECK)] ? $::env(ECO_CHECK) : "repair"}]
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "10_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "11_eco"}]
set spef $build/$eco_stage.spef
set edit_file $build/${eco_stage}_edits.txt

# endpoints below zero are repaired until they reach this slack, ps
set guard 2.0
set minutes 10

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc require_file {path what} {
  if {![file exists $path] || [file size $path] == 0} {
    error "eco: $what $path is missing or empty"
  }
}

proc read_parasitics {corners} {
  require_file $::spef parasitics
  foreach corner $corners {
    read_spef -corner $corner $::spef
  }
}

# Nets without wires (ties, abutted pins) go unannotated too, so the check
# allows up to 1% of the nets before it calls the parasitics missing.
proc check_parasitics {} {
  sta::with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "eco: unreadable parasitic annotation report: $text"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "eco: $missing unannotated and $partial partially annotated drivers of $nets nets"
  if {$missing + $partial > 0.01 * $nets} {
    error "eco: parasitics missing for [expr {$missing + $partial}] of $nets nets"
  }
}

# Vt flavours, fastest first
set flavours {SL L R}

proc flavour_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# A swap must keep the outline and every pin and routing obstruction, so that
# the routed wires still land; only the implant layers may differ.
proc same_footprint {old new} {
  set db [ord::get_db]
  set a [$db findMaster $old]
  set b [$db findMaster $new]
  if {$b eq "NULL" || [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  return [expr {[master_shapes $a] eq [master_shapes $b]}]
}

proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc allowed {master} {
  foreach pattern $::env(STAGE_DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
}

# other flavours of a master, toward faster cells for setup and slower for hold
proc swap_targets {master check} {
  set parts [flavour_of $master]
  if {$parts eq ""} {
    return {}
  }
  lassign $parts base flavour
  set index [lsearch $::flavours $flavour]
  if {$check eq "max"} {
    set others [lrange $::flavours 0 [expr {$index - 1}]]
  } else {
    set others [lrange $::flavours [expr {$index + 1}] end]
  }
  set targets {}
  foreach other $others {
    set name ${base}_ASAP7_75t_$other
    if {![dict exists $::footprints $master $name]} {
      dict set ::footprints $master $name [expr {[allowed $name] && [same_footprint $master $name]}]
    }
    if {[dict get $::footprints $master $name]} {
      lappend targets $name
    }
  }
  return $targets
}
set footprints {}

proc endpoint_slack {pin check} {
  return [get_property $pin slack_$check]
}

# instances on the worst path to an endpoint, launch and capture registers
# included, each with the last of its pins on the path
proc path_cells {pin check} {
  set path [lindex [find_timing_paths -path_delay $check -to $pin] 0]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {![$point_pin is_top_level_port]} {
      dict set cells [$point_pin instance] $point_pin
    }
  }
  return $cells
}

proc slack_through {through pin check} {
  set path [lindex [find_timing_paths -path_delay $check -through $through -to $pin] 0]
  return [get_property $path slack]
}

# A later search frees the path ends of an earlier one, so their slack and
# endpoint are copied out at once.
proc violators {check} {
  set found {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000 -slack_max 0] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return $found
}

proc totals {} {
  return [list [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]
}

# A trial swap is kept only if the endpoint gains and neither check gets
# worse anywhere: worst and total slack of the repaired check may not fall,
# and the other check may not fall below the guard where it was above it.
proc acceptable {check before after} {
  lassign $before setup_wns setup_tns hold_wns hold_tns
  lassign $after new_setup_wns new_setup_tns new_hold_wns new_hold_tns
  set eps 0.01
  if {$check eq "max"} {
    return [expr {$new_setup_wns >= $setup_wns - $eps && $new_setup_tns >= $setup_tns - $eps
      && $new_hold_wns >= min($hold_wns, $::guard) - $eps && $new_hold_tns >= $hold_tns - $eps}]
  }
  return [expr {$new_hold_wns >= $hold_wns - $eps && $new_hold_tns >= $hold_tns - $eps
    && $new_setup_wns >= min($setup_wns, $::guard) - $eps && $new_setup_tns >= $setup_tns - $eps}]
}

# The swap that gains most at the endpoint, or failing that on the
# endpoint's worst path, since a parallel path within a few ps can hold the
# endpoint's slack where it was. Nothing if no swap gains.
proc best_swap {pin check} {
  set start [endpoint_slack $pin $check]
  set before [totals]
  set best {}
  set best_gain 0.05
  set best_on_path {}
  set best_path_gain 0.05
  dict for {inst through} [path_cells $pin $check] {
    set master [get_property $inst ref_name]
    foreach target [swap_targets $master $check] {
      replace_cell $inst $target
      set gain [expr {[endpoint_slack $pin $check] - $start}]
      set path_gain [expr {[slack_through $through $pin $check] - $start}]
      if {($gain > $best_gain || $path_gain > $best_path_gain) && $gain >= -0.01
          && [acceptable $check $before [totals]]} {
        if {$gain > $best_gain} {
          set best [list $inst $master $target]
          set best_gain $gain
        }
        if {$path_gain > $best_path_gain} {
          set best_on_path [list $inst $master $target]
          set best_path_gain $path_gain
        }
      }
      replace_cell $inst $master
    }
  }
  if {$best ne ""} {
    return $best
  }
  return $best_on_path
}

# Endpoints below zero are taken worst first; each gets swaps on its worst
# path until it reaches the guard or no swap helps.
proc repair_check {check deadline} {
  set given_up {}
  while {[clock seconds] < $deadline} {
    set pin ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 200 -slack_max 0] {
      set candidate [get_property $path endpoint]
      if {[get_full_name $candidate] ni $given_up} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      break
    }
    set name [get_full_name $pin]
    while {[endpoint_slack $pin $check] < $::guard && [clock seconds] < $deadline} {
      set slack [endpoint_slack $pin $check]
      set swap [best_swap $pin $check]
      if {$swap eq ""} {
        break
      }
      lassign $swap inst old new
      replace_cell $inst $new
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] getName] ne $new} {
        error "eco: [get_full_name $inst] did not take $new"
      }
      set after [endpoint_slack $pin $check]
      lappend ::edits [list [get_full_name $inst] $old $new $check $name $slack $after]
      puts [format "eco: %s %s -> %s, %s %s %.1f -> %.1f ps" [get_full_name $inst] $old $new \
        $check $name $slack $after]
    }
    lappend given_up $name
  }
}

# slack of every constrained endpoint, ps
proc endpoint_slacks {check} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$check]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

proc count_below {values} {
  set count 0
  foreach value $values {
    if {$value < 0} {
      incr count
    }
  }
  return $count
}

proc read_edits {} {
  if {![file exists $::edit_file]} {
    error "eco: edit list $::edit_file is missing"
  }
  set file [open $::edit_file]
  set edits {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "eco: unreadable edit line: $line"
    }
    lappend edits $line
  }
  close $file
  return $edits
}

# Routed-database repair with new or resized cells: the changed cells are
# legalized alone, their nets lose their wires, global routing updates
# those nets only, and the detailed router routes them while every other
# net stays as it is.

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $states
}

proc changed_instances {states} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $states $name]
        || [dict get $states $name] ne [list [[$inst getMaster] getName] $x $y]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells may move when legalized, so that no routed
# cell loses its wires; a cell that moves anyway joins the changed ones.
proc place_changed {states legalize_command} {
  set free {}
  foreach inst [changed_instances $states] {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  {*}$legalize_command
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "eco: $violations placement violations"
  }
  return [changed_instances $states]
}

proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Register clock pins whose leaf wire is long. A buffer beside them takes
# the wire's load off their pins; the limit is 60 ps at TT, and SS reads
# higher. The memories keep their own links, whose lead is set at the tree.
# The buffers are named PREFIX_N; returns how many were put in.
proc split_slow_clock_pins {limit prefix} {
  set block [ord::get_db_block]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $limit} {
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set split 0
  dict for {name iterms} $slow {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $iterms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] ${prefix}_$split]
    set output [odb::dbNet_create $block ${prefix}_${split}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    puts "$count clock pins of $name moved to ${prefix}_$split"
    incr split
  }
  return $split
}

# nets with a pin over the slew limit
# Clock nets are left out: a data net's repair put two BUFx2 on the lane's
# branch to a lone flop's clock buffer and clocked it 180 ps late, -32.4 ps
# of hold in its final database (runs/second_pass_partitions.rst).
proc slew_nets {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# repair_design reads a routed net's slew from its extraction but plans
# buffers on its own wire estimate, which finds nothing wrong with long
# routes that remain over the limit. Each net still over it is repaired
# again alone, its wires cut to half its span from driver to farthest load,
# with a 40% slew margin.
proc repair_slew_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
}

# The nets of pins that the router names in DRT-1231 ("Pin INST/TERM does
# not have access point"). The router writes the instance name as the
# database holds it, which may keep its brackets escaped, so the plain name
# is tried as well. A pin that names no connected terminal is an error.
proc access_pin_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    set cut [string last / $pin]
    set inst NULL
    if {$cut > 0} {
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\\[ \[ \\\] \]} $name]]
      }
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no connected pin $pin of DRT-1231"
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc clear_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# opcodes and operands of a wire, for an exact comparison
proc wire_data {wire} {
  set data {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# a special wire with one box for each segment, via and patch of the net's wire
proc special_copy {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $swire
}

# The detailed router has no incremental mode: each pass of its own
# schedule rips up and routes again every net in every window of the die,
# which took 25 min a pass at the top level for 271 changed nets. The nets
# left as they are are therefore made special for the call, so that only
# the changed nets are routed. The router reads a special net's special
# wires as fixed shapes but ignores its regular wire, and destroys that
# wire when it writes back. Each held net therefore gets a special copy of
# its wire for the call, and keeps its own wire aside as its global wire,
# which the router does not read. Guides of held nets are removed for the
# call, as the router rejects guides of special nets, and the access points
# of the first routing are cleared, as the router crashed writing access
# points over them. The router checks no corner or end-of-line spacing
# between the nets it routes and a held net's special copy, so violations
# of those rules next to held nets show only in a check of the whole
# database.
proc hold_nets {held} {
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set copies {}
  foreach net $held {
    if {[llength [$net getSWires]] > 0 || [$net getGlobalWire] ne "NULL"} {
      error "eco: held net [$net getName] already has special or global wires"
    }
    set kept [odb::dbWire_create $net 1]
    $kept append [$net getWire]
    $net clearGuides
    $net setSpecial
    lappend copies [special_copy $net]
  }
  return $copies
}

# Each held net gives up its special copy and gets its own wire back. The
# router's leftovers on held nets are counted: wires removed, as expected,
# and wires rewritten, which would mean that it routed a held net.
proc release_nets {held copies} {
  set removed 0
  set rewritten 0
  foreach net $held copy $copies {
    $net clearSpecial
    odb::dbSWire_destroy $copy
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} {
      error "eco: the kept wire of held net [$net getName] is gone"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr removed
    } else {
      if {[wire_data $wire] ne [wire_data $kept]} {
        incr rewritten
      }
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $kept
    odb::dbWire_destroy $kept
  }
  return [list $removed $rewritten]
}

# guides by layer name, to be given back after the call
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend records [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $records
}

# a new guide goes to the head of the net's list, so the last comes first
proc restore_guides {net records} {
  set tech [ord::get_db_tech]
  foreach record [lreverse $records] {
    lassign $record layer via x1 y1 x2 y2 congested connected jumper
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
    odb::delete_Rect $box
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}

proc count_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no violation report $report"
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $violations
}

# nets that the router's violation report gives as sources, by database name
proc report_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

# The changed nets are routed against the held ones. Where violations
# remain, the held nets that the report names are routed again with the
# changed ones in the next round, at most ROUNDS rounds in all. Note that
# the router's second call in one session rejected the freed nets' guides
# (DRT-0218), so a second round stops until each round has a session of
# its own.
proc route_changed {nets drc_report passes rounds} {
  set block [ord::get_db_block]
  foreach name [dict keys $nets] {
    if {[llength [[dict get $nets $name] getGuides]] == 0} {
      error "eco: changed net $name has no global route"
    }
  }
  set before {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set before [$net getName] [list $net [wire_data [$net getWire]] [guide_records $net]]
  }
  set started [clock seconds]
  set routed $nets
  set freed {}
  set history {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set held {}
    dict for {name record} $before {
      if {![dict exists $routed $name]} {
        lappend held [lindex $record 0]
      }
    }
    clear_wires $routed
    set copies [hold_nets $held]
    puts "eco: round $round, routing [dict size $routed] nets, [llength $held] routed nets held"

    file delete $drc_report
    set round_started [clock seconds]
    set code [catch {detailed_route -output_drc $drc_report -droute_end_iter $passes -verbose 1} message]
    lassign [release_nets $held $copies] removed rewritten
    foreach net $held {
      restore_guides $net [lindex [dict get $before [$net getName]] 2]
    }
    if {$code} {
      error "eco: detailed routing stopped: $message"
    }
    puts "eco: the router removed the wires of $removed held nets and rewrote $rewritten, all put back"
    if {$rewritten > 0} {
      error "eco: the router rewrote the wires of $rewritten held nets"
    }
    set violations [count_violations $drc_report]
    file copy -force $drc_report [file rootname $drc_report]_round$round.rpt
    lappend history [list [dict size $routed] $violations [expr {[clock seconds] - $round_started}]]
    puts "eco: round $round left $violations violations after [expr {[clock seconds] - $round_started}] s"
    if {$violations == 0 || $round == $rounds} {
      break
    }

    set blockers {}
    foreach name [report_nets $drc_report] {
      if {[dict exists $before $name] && ![dict exists $routed $name]} {
        dict set blockers $name [lindex [dict get $before $name] 0]
      }
    }
    if {[dict size $blockers] == 0} {
      break
    }
    puts "eco: [dict size $blockers] held nets in the violations are routed again: [lrange [dict keys $blockers] 0 9]"
    set routed [dict merge $routed $blockers]
    set freed [dict merge $freed $blockers]
  }

  # the held nets must come back unchanged and every routed net have a wire
  set differ {}
  dict for {name record} $before {
    if {[dict exists $routed $name]} {
      continue
    }
    set wire [[lindex $record 0] getWire]
    if {$wire eq "NULL" || [wire_data $wire] ne [lindex $record 1]} {
      lappend differ $name
    }
  }
  if {[llength $differ] > 0} {
    error "eco: [llength $differ] held nets differ from their wires before routing: [lrange $differ 0 9]"
  }
  set unrouted {}
  dict for {name net} $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] routed nets left without wires: [lrange $unrouted 0 9]"
  }
  set seconds [expr {[clock seconds] - $started}]
  puts "eco: [dict size $routed] nets routed in $seconds s, [dict size $freed] of them held at first, $violations violations"
  return [list $violations $seconds [dict size $freed] $history]
}

# the top level reads the procedures above and runs its own stage
if {[info exists eco_procedures_only]} {
  return
}

if {$role eq "repair"} {
  require_file $build/$eco_source.odb "routed database"
  open_clocked_stage $eco_source

  # parasitics as in the final stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/$eco_source.spef
  write_spef $spef
  read_parasitics {ss ff}
  check_parasitics

  set start [totals]
  set started [clock seconds]
  set edits {}
  repair_check max [expr {$started + 8 * 60}]
  repair_check min [expr {$started + $minutes * 60}]
  set finish [totals]
  set setup_left [violators max]
  set hold_left [violators min]

  set file [open $edit_file w]
  foreach edit $edits {
    puts $file [list {*}[lrange $edit 0 2]]
  }
  close $file

  # edit report
  set file [open $build/reports/$eco_stage.txt w]
  puts $file "Vt swaps on the routed database, flow constraints, SS and FF loaded, extracted parasitics"
  puts $file [format "%-12s %10s %10s %10s %10s" "" setup_wns setup_tns hold_wns hold_tns]
  puts $file [format "%-12s %10.1f %10.1f %10.2f %10.2f" before {*}$start]
  puts $file [format "%-12s %10.1f %10.1f %10.2f %10.2f" after {*}$finish]
  puts $file "\n[llength $edits] swaps in [expr {[clock seconds] - $started}] s\n"
  puts $file [format "%-44s %-24s %-24s %-5s %9s %9s  %s" instance old_master new_master check before after endpoint]
  foreach edit $edits {
    lassign $edit inst old new check endpoint before after
    puts $file [format "%-44s %-24s %-24s %-5s %9.1f %9.1f  %s" $inst $old $new \
      [dict get {max setup min hold} $check] $before $after $endpoint]
  }
  puts $file "\nendpoints left below zero: setup [llength $setup_left], hold [llength $hold_left] (first 1,000 counted)"
  foreach violator [concat [lrange $setup_left 0 19] [lrange $hold_left 0 19]] {
    puts $file [format "  %9.1f  %s" {*}$violator]
  }
  close $file
  puts [format "eco: %d swaps, setup %.1f -> %.1f ps, hold %.2f -> %.2f ps" [llength $edits] \
    [lindex $start 0] [lindex $finish 0] [lindex $start 2] [lindex $finish 2]]

  file delete $build/$eco_source.spef
} elseif {$role eq "apply"} {
  # Extraction drops the router's patches, so the swaps found on the
  # extracted database go onto the routed one as it was written.
  require_file $build/$eco_source.odb "routed database"
  open_clocked_stage $eco_source
  set edits [read_edits]
  set wanted {}
  foreach edit $edits {
    dict set wanted [lindex $edit 0] 1
  }
  # the database escapes brackets in instance names, timing names do not
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $wanted $name]} {
      dict set found $name $inst
    }
  }
  foreach edit $edits {
    lassign $edit name old new
    if {![dict exists $found $name]} {
      error "eco: no instance $name"
    }
    set inst [dict get $found $name]
    if {[[$inst getMaster] getName] ne $old} {
      error "eco: $name is [[$inst getMaster] getName], not $old"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "eco: $name did not take $new"
    }
  }
  save_stage $eco_stage
} elseif {$role eq "extract"} {
  require_file $build/$eco_stage.odb "repaired database"
  read_db $build/$eco_stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {[regexp {^(func|shift)_(ss|ff)$} $role -> mode corner]} {
  require_file $build/$eco_stage.odb "repaired database"
  set check [dict get {ss max ff min} $corner]
  read_libraries $corner
  read_db $build/$eco_stage.odb
  read_parasitics $corner
  check_parasitics

  # constraints of the sign-off mode, clocks propagated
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
  read_parasitics $corner

  # after, then before with the swaps taken back
  set after [endpoint_slacks $check]
  set edits [read_edits]
  foreach edit [lreverse $edits] {
    lassign $edit name old new
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq "" || [get_property $inst ref_name] ne $new} {
      error "eco: edit $edit does not match the database"
    }
    replace_cell $inst $old
  }
  set before [endpoint_slacks $check]

  set drops {}
  set failures {}
  dict for {pin slack} $after {
    if {![dict exists $before $pin]} {
      error "eco: endpoint $pin is timed only after the edits"
    }
    set change [expr {$slack - [dict get $before $pin]}]
    if {$change < -0.01} {
      lappend drops [list $pin [dict get $before $pin] $slack]
      if {$slack < 0} {
        lappend failures $pin
      }
    }
  }
  if {[dict size $before] != [dict size $after]} {
    error "eco: [dict size $before] endpoints timed before the edits, [dict size $after] after"
  }
  set worst_before [tcl::mathfunc::min {*}[dict values $before]]
  set worst_after [tcl::mathfunc::min {*}[dict values $after]]
  set below_before [count_below [dict values $before]]
  set below_after [count_below [dict values $after]]

  set file [open $build/reports/${eco_stage}_${mode}_$corner.txt w]
  puts $file "[dict get {max setup min hold} $check] at [string toupper $corner], $mode mode, [dict size $after] endpoints, [llength $edits] swaps"
  puts $file [format "worst slack before %.2f ps, after %.2f ps" $worst_before $worst_after]
  puts $file "endpoints below zero before $below_before, after $below_after"
  puts $file "endpoints worse by more than 0.01 ps: [llength $drops], of them below zero: [llength $failures]"
  foreach drop [lrange [lsort -real -index 2 $drops] 0 19] {
    puts $file [format "  %9.2f -> %9.2f  %s" [lindex $drop 1] [lindex $drop 2] [lindex $drop 0]]
  }
  close $file
  puts [format "eco check %s %s: worst %.2f -> %.2f ps, %d below zero -> %d, %d endpoints worse" \
    $mode $corner $worst_before $worst_after $below_before $below_after [llength $drops]]

  if {[llength $failures] > 0 || ($worst_after < $worst_before - 0.01 && $worst_after < 0)} {
    error "eco: $mode at $corner got worse: [llength $failures] endpoints below zero lost slack"
  }
} else {
  error "eco: unknown role $role"
}
