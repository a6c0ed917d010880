source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/clocking.tcl
source $::env(FLOORPLAN_BLOCKS)

open_top_stage 5_place {ss ff}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(TRUNK_BUFFER)
set segment $::env(TRUNK_SEGMENT)

# The reservations kept global placement off the trunk's path. The trunk
# buffers take their place now.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# sinks of clk by class
set clock_port [$block findBTerm clk]
set lane_pins {}
set tracker_pins {}
set register_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  set pin [get_pins [$iterm getName]]
  switch [[[$iterm getInst] getMaster] getName] {
    eq_lane {
      lappend lane_pins $pin
    }
    eq_tracker {
      lappend tracker_pins $pin
    }
    default {
      lappend register_pins $pin
    }
  }
}
if {[llength $lane_pins] != 4 || [llength $tracker_pins] != 1} {
  error "clk reaches [llength $lane_pins] lanes and [llength $tracker_pins] trackers"
}

# Each buffer drives the loads of the net it is put on (or the pins given)
# and stands at x y in um. insert_buffer numbers its names, so the buffer
# and its net are named again. Returns the output net. The net is marked a
# clock net: as a signal net it took the estimates' signal resistance (each
# 100 um of trunk 57 ps at SS, the lanes' pins at 332 ps) and any routing
# layer, and the clock's layers and resistance never applied to it.
proc clock_buffer {cell net name x y {loads {}}} {
  set options [list -buffer_cell $cell -net $net -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  if {[llength $loads] > 0} {
    lappend options -load_pins $loads
  }
  set inst [sta::sta_to_db_inst [insert_buffer {*}$options]]
  $inst rename $name
  set output [[$inst findITerm Y] getNet]
  $output rename ${name}_net
  $output setSigType CLOCK
  return ${name}_net
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Points every at most segment um along a path of corners, the first
# corner included and the last left out, spaced evenly.
proc points_along {corners segment} {
  set length 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $segment - 1e-6)))}]
  set points {}
  for {set i 0} {$i < $steps} {incr i} {
    set left [expr {$length * $i / $steps}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$left <= $leg} {
        set t [expr {$leg > 0 ? $left / $leg : 0}]
        lappend points [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
        break
      }
      set left [expr {$left - $leg}]
    }
  }
  if {[llength $corners] == 1} {
    set points {}
  }
  return $points
}

# A branch takes the given loads off the net and reaches them through a
# buffer at each point along its corners and one at the last corner.
# Returns the net of the last buffer.
proc branch {name net corners loads} {
  set points [concat [points_along $corners $::segment] [lrange $corners end end]]
  set net [clock_buffer $::trunk_buffer $net ${name}_0 {*}[lindex $points 0] $loads]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set net [clock_buffer $::trunk_buffer $net ${name}_$i {*}[lindex $points $i]]
  }
  return $net
}

# Trunk: east along the row channel from the pin, then down the channel
# between the lower lanes to the root buffer, which drives every branch.
set box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {[$box xCenter] / double($dbu)}]
set pin_y [expr {[$box yCenter] / double($dbu)}]
lassign $clock_root root_x root_y
set trunk_path [list [list [expr {$pin_x + 1.0}] $pin_y] [list $root_x $pin_y] [list $root_x $root_y]]
[$clock_port getNet] setSigType CLOCK
set root_net [branch clock_trunk [[$clock_port getNet] getName] $trunk_path {}]

# Lane branches. Every lane's pin is at the middle of its south edge, so
# the four branches are mirror images: along the vertical channel to just
# below the pin's row, across, and up to the pin from a leaf buffer.
set below $::env(BRANCH_PIN_OFFSET)
set drivers {}
foreach pin $lane_pins {
  set lane [get_full_name [get_cells -of_objects $pin]]
  lassign [pin_location $pin] x y
  branch clock_$lane $root_net [list [list $root_x $root_y] [list $root_x [expr {$y - $below}]] \
    [list $x [expr {$y - $below}]]] $pin
  dict set drivers $lane clock_${lane}_0
}

# tracker branch, down the channel to its pin on the north edge
set pin [lindex $tracker_pins 0]
set tracker [get_full_name [get_cells -of_objects $pin]]
lassign [pin_location $pin] x y
branch clock_$tracker $root_net [list [list $root_x $root_y] [list $root_x [expr {$y + $below}]] \
  [list $x [expr {$y + $below}]]] $pin
dict set drivers $tracker clock_${tracker}_0

# The top level's own registers lie in five groups: the band west of the
# tracker, the band east of it, the channel over the tracker, the channel
# between the lower lanes, and the channel between the lane rows with the
# north pins' logic. One tree over all of them spans the lanes, and the
# builder's detours around them left the channel registers 200 ps behind
# the band's, so each group gets a branch from the root to its centre and
# a tree of its own from there. The strips beside the lower lanes belong
# to the band below them: counted with the row channel, the merge's
# registers that placement put in the east strip just above the band got a
# leaf net of some 375 um from the row channel's tree and were clocked at
# 808 ps at SS (run second_pass_partitions).
lassign [dict get $block_boxes lane0] lane_x0 band_top lane_x1 row_bottom
set lanes_east [lindex [dict get $block_boxes lane1] 2]
set row_top [lindex [dict get $block_boxes lane2] 1]
lassign [dict get $block_boxes tracker] tracker_x0 tracker_y0 tracker_x1 tracker_y1
lassign $root_channel column_x0 column_y0 column_x1 column_y1
set groups {band_west {} band_east {} south {} column {} rows {}}
foreach pin $register_pins {
  lassign [pin_location $pin] x y
  if {($y < $band_top || ($y < $row_bottom && $x < $lane_x0)) && $x < $tracker_x0} {
    dict lappend groups band_west $pin
  } elseif {($y < $band_top || ($y < $row_bottom && $x > $lanes_east)) && $x > $tracker_x1} {
    dict lappend groups band_east $pin
  } elseif {$y < $band_top} {
    dict lappend groups south $pin
  } elseif {$y < $row_bottom && $x > $column_x0 && $x < $column_x1} {
    dict lappend groups column $pin
  } else {
    dict lappend groups rows $pin
  }
}

# A group's branch runs along the vertical channel to the channel over the
# tracker or the one between the lane rows, across to the group's centre,
# and into it. The column group's tree starts at the root.
set south_channel [expr {($tracker_y1 + $band_top) / 2}]
set row_channel_y [expr {($row_bottom + $row_top) / 2}]
set tap_nets {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    error "no registers in the $group group"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  if {$group eq "column"} {
    set corners [list [list $root_x $root_y]]
  } else {
    set channel_y [expr {$centre_y < $root_y ? $south_channel : $row_channel_y}]
    set corners [list [list $root_x $root_y] [list $root_x $channel_y] [list $centre_x $channel_y] \
      [list $centre_x $centre_y]]
  }
  dict set tap_nets $group [branch clock_$group $root_net $corners $pins]
  dict set drivers $group clock_${group}_0
}

# Registers of each group, the gated ones behind its clock gates included,
# for the arrival figures once the trees stand
set group_registers {}
dict for {group pins} $groups {
  dict set group_registers $group {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $inst ref_name]]} {
      dict lappend group_registers $group $pin
      continue
    }
    set gated [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]
    dict set group_registers $group [concat [dict get $group_registers $group] \
      [get_pins -of_objects $gated -filter "direction == input"]]
  }
}

# Legalize, then hold the trunk and branches where they are. A buffer that
# had to move far stood on an obstruction.
set wanted {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
legalize
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 10} {
    error "$name moved $moved um when legalized"
  }
  $inst setPlacementStatus FIRM
}

# Trees below the group taps, below every clock gate and for reg_clk. Each
# net must be named, or the builder buffers the trunk again or leaves the
# gated registers on one net.
set tree_nets [concat [dict values $tap_nets] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set cts_buffer $::env(CTS_BUFFER)
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_buffer -buf_list $cts_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
estimate_parasitics -placement

# Arrival at the partitions' registers is their clock pin's plus the mean
# insertion of their flops, from the clock report of the database that the
# view was written from. The midpoint of the view's own clock tree paths
# was about 11 ps early, because the memories set its minimum. A group of
# the top level's registers counts by their mean. No partition is padded
# to another's insertion; the branches here take up the difference.
set lane_insertion [view_flop_mean eq_lane ss]
set tracker_insertion [view_flop_mean eq_tracker ss]
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set sum 0.0
  foreach pin $::lane_pins {
    set sum [expr {$sum + [rise_arrival $pin] + $::lane_insertion}]
  }
  dict set arrivals lanes [expr {$sum / [llength $::lane_pins]}]
  dict set arrivals $::tracker [expr {[rise_arrival [lindex $::tracker_pins 0]] + $::tracker_insertion}]
  dict for {group names} $::group_registers {
    dict set arrivals $group [lindex [rise_summary $names] 2]
  }
  return $arrivals
}

# Padding. Every branch is brought to the latest one's arrival by buffers
# at the root ahead of its driver, the four lanes' alike. The pads spread
# out when legalized, so each round is legalized before it is measured.
set pad_buffer $::env(CLOCK_PAD_BUFFER)
set step $::env(CLOCK_PAD_STEP)
set report [open $build/reports/clock_padding.txt w]
set start [register_arrivals]
set target [tcl::mathfunc::max {*}[dict values $start]]
puts $report "SS arrival at the registers before padding, target [format %.1f $target] ps"
dict for {branch arrival} $start {
  puts $report [format "%-12s %8.1f ps" $branch $arrival]
}
set firsts {}
set counts {}
dict for {branch arrival} $start {
  if {$branch eq "lanes"} {
    dict set firsts lanes [lmap pin $lane_pins {dict get $drivers [get_full_name [get_cells -of_objects $pin]]}]
  } else {
    dict set firsts $branch [list [dict get $drivers $branch]]
  }
  dict set counts $branch 0
}
set pads 0
for {set round 1} {1} {incr round} {
  set arrivals [register_arrivals]
  set added 0
  dict for {branch arrival} $arrivals {
    set short [expr {$target - $arrival}]
    set count [dict get $counts $branch]
    set each [expr {$count > 0 ? ($arrival - [dict get $start $branch]) / $count : $step}]
    if {$short < $each / 2} {
      continue
    }

    # the first round guesses the delay of a pad, so it goes half way
    set add [expr {max(1, int(floor($short / $each / ($count > 0 ? 1 : 2))))}]
    set next {}
    foreach first [dict get $firsts $branch] {
      for {set i 0} {$i < $add} {incr i} {
        set name clock_pad_$pads
        clock_buffer $pad_buffer $root_net $name $root_x $root_y [get_pins $first/A]
        set first $name
        incr pads
      }
      lappend next $first
    }
    dict set firsts $branch $next
    dict set counts $branch [expr {$count + $add}]
    incr added
  }
  if {$added == 0} {
    break
  }
  if {$round > 8 || $pads > $::env(CLOCK_PAD_LIMIT)} {
    close $report
    error "padding did not settle: $pads pads in $round rounds"
  }
  legalize
  estimate_parasitics -placement
  puts $report "round $round: [dict map {branch arrival} [register_arrivals] {format %.1f $arrival}]"
}
puts $report "pads: $counts"
puts $report "SS arrival at the registers after padding and legalization"
dict for {branch arrival} [register_arrivals] {
  puts $report [format "%-12s %8.1f ps" $branch $arrival]
}
close $report

# repair against the built tree, with the SDC read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# At 10% the hold buffers (2,991, 6.2% of the level's cell area) ran out
# with 32.6 ps left on the lanes' result outputs, so they may reach 15%,
# which stays under the specification's 10% of cell area.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 15} message]} {
  puts "hold repair stopped: $message"
}

legalize
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

save_stage 6_cts
report_stage 6_cts
report_worst_slack -min -digits 1
