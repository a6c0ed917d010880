source $::env(FLOW_COMMON)/clocked.tcl

read_libraries {ss ff}
read_db $build/7_detail.odb
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memories leave the clock net while the tree is built, or the builder
# gives them a macro tree of their own with its own insertion. They join the
# register tree afterwards, at a point that clocks them early.
set memories {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName] is not clocked by the port clk"
    }
    $iterm disconnect
    lappend memories $inst
  }
}

# Port registers are found before the tree is built, since they get leaves
# of their own below.
set boundary [boundary_registers]

# Clusters of 12 sinks within 25 um keep the slowest leaf stage at 56 ps
# at SS, against 65 ps for clusters of 20 within 40 um.
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 25 -balance_levels -repair_clock_nets

write_db $build/8_cts_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $build/reports/8_cts_clock.txt w]
report_clock_classes $report "tree as built"

# new buffer of the given master on a new clock net, driven from net
proc clock_buffer {master name net x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc is_buffer {inst} {
  expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

# Port registers get leaf buffers of their own. An input register's leaf
# is fed one level up the tree, so that it can be clocked early; an output
# register's leaf is fed where its old leaf was, so that it can be padded
# late.
set leaf_class {}
set split 0
foreach class {inputs outputs} {
  set groups {}
  dict for {name pin} [dict get $boundary $class] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of $iterm]
    if {[is_buffer $driver]} {
      dict lappend groups [$driver getName] $iterm
    }
  }
  dict for {name iterms} $groups {
    set driver [$block findInst $name]
    set source [[$driver findITerm A] getNet]
    set parent [driver_of [$driver findITerm A]]
    if {$class eq "inputs" && [is_buffer $parent]} {
      set source [[$parent findITerm A] getNet]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf [clock_buffer [[$driver getMaster] getName] clock_${class}_$split $source \
      [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    dict set leaf_class [$leaf getName] $class
    incr split
  }
}
puts $report "port registers: $split leaves of their own"

# The builder leaves some flops on the output of a buffer that also drives
# buffers of the level below. Counted as a leaf, such a buffer was padded
# for its own flops and delayed every leaf below it: on the second pass's
# lane two pads in front of one such buffer made its ten leaves 50 to 75 ps
# late (runs/second_pass_partitions.rst). Its flops get a leaf of their own
# here, so that every buffer that drives flops drives no buffer.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}
set mixed 0
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $load]} {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree $load
        lappend nets $output
      }
    } elseif {[$iterm isInputSignal] && [string match ICG* [[$load getMaster] getName]]
              && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$load findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}
foreach inst $tree {
  set output [[$inst findITerm Y] getNet]
  set flops {}
  set buffers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      incr buffers
    } elseif {[is_flop $load] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {$buffers == 0 || [llength $flops] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set leaf [clock_buffer $::env(CTS_BUFFER) clock_split_$mixed $output \
    [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  incr mixed
}
estimate_parasitics -placement
puts $report "buffers driving flops and buffers: $mixed, their flops moved to leaves of their own"

# Clock gates behind a buffer of their own. Global routing gives the
# clock's layers only to nets that drive buffers, so a net from a tree
# buffer to the clock gates runs on M2 and M3 like a leaf: on the lane one
# such net of 65.5 fF took 71.8 ps to a gate at FF on the routes. A buffer
# beside each gate keeps the long net on the clock's layers.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set buffer [clock_buffer $::env(CTS_BUFFER) clock_gate_feed_$gate_buffers $net $x [expr {$y + $dbu}]]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm Y] getNet]
  incr gate_buffers
}
estimate_parasitics -placement
puts $report "clock gates fed by a buffer of their own: $gate_buffers"

# Leaves at their sinks. The builder left some leaves of the gated trees
# far from their flops: on the lane one stood 42 um east of its nine flops,
# whose routed net then took 64 ps and a 193 ps slew at FF, where the
# placement estimate saw a short leaf (runs/second_pass_partitions.rst).
# Every buffer that drives only flops moves to their centre, with the
# builder's dummy loads on its net. One such leaf of the lane stood 45 um
# from its flops beside its dummy load and read a 130.9 ps slew at FF on
# the routes.
set moved 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set only_flops 1
  set flops {}
  set dummies {}
  foreach iterm $sinks {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } elseif {![is_flop [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set only_flops 0
      break
    } else {
      lappend flops $iterm
    }
  }
  if {!$only_flops || [llength $flops] == 0} {
    continue
  }
  set sinks $flops
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  lassign [$inst getLocation] x0 y0
  if {abs($x - $x0) + abs($y - $y0) > 5 * $dbu} {
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x [expr {$y + $dbu}]
    }
    incr moved
  }
}
estimate_parasitics -placement
puts $report "leaves moved to their flops' centre: $moved"

# Leaf balancing. The tree builder's H-tree leaves the leaves' inputs
# about 60 ps apart at SS, mostly on long bottom-level nets that reach into
# the channels between the memories. Leaves more than 10 ps past the
# target are fed one level up; the others are padded to it, the input
# registers' leaves to 15 ps before it and the output registers' to 5 ps
# after it, which with a pad's 12 ps of rounding puts them 5 to 15 ps late.
proc leaf_arrivals {} {
  set leaves {}
  foreach pin [dict get [clock_sinks] flops] {
    set driver [driver_of [sta::sta_to_db_pin $pin]]
    if {[is_buffer $driver]} {
      dict lappend leaves [$driver getName] [clock_arrival $pin]
    }
  }
  dict map {name values} $leaves {
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

proc leaf_target {arrivals} {
  set weighted {}
  dict for {name entry} $arrivals {
    if {![dict exists $::leaf_class $name]} {
      lappend weighted $entry
    }
  }
  set weighted [lsort -real -index 1 $weighted]
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 0}]]
  set count 0
  foreach entry $weighted {
    incr count [lindex $entry 0]
    if {$count >= 0.95 * $total} {
      return [lindex $entry 1]
    }
  }
}

set offsets {core 0.0 inputs -15.0 outputs 5.0}
set arrivals [leaf_arrivals]
set target [leaf_target $arrivals]
set raised {}
dict for {name entry} $arrivals {
  if {[dict exists $leaf_class $name]} {
    continue
  }
  set leaf [$block findInst $name]
  set parent [driver_of [$leaf findITerm A]]
  if {[lindex $entry 1] > $target + 10 && [is_buffer $parent]} {
    set upper [[$parent findITerm A] getNet]
    dict set raised $name [list [[$leaf findITerm A] getNet] [lindex $entry 1]]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
  }
}
estimate_parasitics -placement

# A leaf far from the level above gets a long wire there, and on the
# tracker some came 30 ps later than before: those go back.
set arrivals [leaf_arrivals]
set reverted 0
dict for {name entry} $raised {
  lassign $entry net before
  if {[lindex [dict get $arrivals $name] 1] > $before} {
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect $net
    incr reverted
  }
}
if {$reverted > 0} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
}
set raised [expr {[dict size $raised] - $reverted}]
set target [leaf_target $arrivals]
puts $report [format "leaf balancing: %d leaves fed one level up, target %.1f ps at SS" $raised $target]

# The first round adds one pad to every leaf that is short and measures
# the delay of a pad; each later round pads a leaf by its shortfall over
# that delay.
set pad_cell $::env(CLOCK_PAD_BUFFER)
set pad_count 0
set step 16.0
for {set round 1} {$round <= 5} {incr round} {
  set padded {}
  dict for {name entry} $arrivals {
    set class [expr {[dict exists $leaf_class $name] ? [dict get $leaf_class $name] : "core"}]
    set short [expr {$target + [dict get $offsets $class] - [lindex $entry 1]}]
    if {$short < $step / 2} {
      continue
    }
    set count [expr {$round == 1 ? 1 : max(1, int($short / $step + 0.5))}]
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set input [$leaf findITerm A]
      set pad [clock_buffer $pad_cell clock_leaf_pad_$pad_count [$input getNet] $x [expr {$y + $dbu}]]
      $input disconnect
      $input connect [[$pad findITerm Y] getNet]
      set leaf $pad
      incr pad_count
    }
    dict set padded $name $count
  }
  if {[dict size $padded] == 0} {
    break
  }
  set before $arrivals
  estimate_parasitics -placement
  set arrivals [leaf_arrivals]
  set gains {}
  dict for {name count} $padded {
    lappend gains [expr {([lindex [dict get $arrivals $name] 1] - [lindex [dict get $before $name] 1]) / $count}]
  }
  set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts $report [format "round %d: %d leaves padded, %.1f ps a pad" $round [dict size $padded] $step]
}
set means [lmap entry [dict values $arrivals] {lindex $entry 1}]
puts $report [format "leaf balancing: %d pads, leaf means %.1f to %.1f ps at SS" $pad_count \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
set latest [lrange [lsort -real -decreasing -stride 2 -index 1 [dict map {name entry} $arrivals {lindex $entry 1}]] 0 9]
foreach {name arrival} $latest {
  set parent [driver_of [[$block findInst $name] findITerm A]]
  puts $report [format "late leaf %-36s %6.1f ps, fed by %s" $name $arrival \
    [expr {$parent eq "NULL" ? "the port" : "[$parent getName] ([[$parent getMaster] getName])"}]]
}
report_clock_classes $report "after leaf balancing"

# Each memory gets a buffer of its own next to its clock pin, fed from the
# ungated tree, so that it is clocked ahead of the flops that drive its
# inputs. That lead keeps hold at the memory inputs from taking thousands
# of buffers. The link's delay is mostly cell delay, which scales about
# 1.9 to 1 between SS and FF, so the lead at FF is about half the lead at
# SS and the aim differs by corner.
set lead_aims {late {20.0 40.0} early {15.0 30.0}}
set reach 60.0
set link_masters {BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set repeater_delay {20.0 10.0}

# mean arrival at SS and FF of the flops that drive a memory's inputs
proc memory_drivers {inst} {
  set name [$inst getName]
  set drivers {}
  foreach start [get_fanin -to [get_pins -quiet $name/*_in*] -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend drivers $clock_pin
    }
  }
  if {[llength $drivers] == 0} {
    error "no registers drive $name"
  }
  lassign [arrival_summary $drivers] count low late
  lassign [arrival_summary $drivers early] count low early
  return [list $late $early $count]
}

# buffers of the ungated tree, found by walking from the clock port
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend candidates $inst
    lappend nets $output
  }
}
puts "[llength $candidates] buffers in the ungated tree"

# A link runs along one of the two L-shaped paths from its source to the
# memory's buffer that cross no macro. On the lane of 7e0f562 two pilot
# memories were fed from buffers in another channel: their repeaters, put
# on the straight line across the memories between, were legalised to the
# far side, and the global routes went round the memories, so that a
# memory's clock came 187 ps after its buffer at FF and its inputs missed
# hold by 71 ps against those routes while the estimates read the lead as
# met. Returns the path's corner, or an empty list when both cross a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc segment_clear {x0 y0 x1 y1} {
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$hx > $bx0 && $lx < $bx1 && $hy > $by0 && $ly < $by1} {
      return 0
    }
  }
  return 1
}
proc clear_corner {sx sy x y} {
  foreach corner [list [list $x $sy] [list $sx $y]] {
    lassign $corner cx cy
    if {[segment_clear $sx $sy $cx $cy] && [segment_clear $cx $cy $x $y]} {
      return $corner
    }
  }
  return {}
}

# A source feeds the memory's buffer through COUNT repeaters spaced evenly
# along its clear path. Returns the repeaters.
proc link_source {link source x y count} {
  lassign [$source getLocation] sx sy
  set net [[$source findITerm Y] getNet]
  set repeaters {}
  set corner [clear_corner $sx $sy $x $y]
  if {$corner eq ""} {
    error "no clear path from [$source getName] to [$link getName]"
  }
  lassign $corner cx cy
  set first [expr {abs($cx - $sx) + abs($cy - $sy)}]
  set total [expr {max(1.0, $first + abs($x - $cx) + abs($y - $cy))}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($i) / ($count + 1) * $total}]
    if {$along <= $first} {
      set t [expr {$first > 0 ? $along / $first : 0.0}]
      set rx [expr {$sx + $t * ($cx - $sx)}]
      set ry [expr {$sy + $t * ($cy - $sy)}]
    } else {
      set t [expr {($along - $first) / max(1.0, $total - $first)}]
      set rx [expr {$cx + $t * ($x - $cx)}]
      set ry [expr {$cy + $t * ($y - $cy)}]
    }
    set repeater [clock_buffer $::env(CTS_BUFFER) [$link getName]_repeater_$i $net $rx $ry]
    set net [[$repeater findITerm Y] getNet]
    lappend repeaters $repeater
  }
  [$link findITerm A] disconnect
  [$link findITerm A] connect $net
  return $repeaters
}

proc remove_buffers {insts} {
  foreach inst $insts {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# every memory linked to its nearest source, and each drive strength timed;
# each source is also offered with one more repeater than its distance
# needs, as a delay, since on the tracker the ungated tree's
# leaf buffers lead its correlator memory by about 58 ps at SS and its pads
# by 0 to 13 ps, both outside the aim
set links {}
set index 0
foreach inst $memories {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -4.0 : 4.0}]
  set nearest ""
  set nearest_distance 1e9
  set sources {}
  foreach buffer_inst $candidates {
    lassign [$buffer_inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    if {$distance <= 3 * $reach && [llength [clear_corner $bx $by [expr {$x + $side * $dbu}] $y]] > 0} {
      set count [expr {max(0, int(ceil($distance / $reach)) - 1)}]
      lappend sources [list $buffer_inst $count] [list $buffer_inst [expr {$count + 1}]]
    }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $buffer_inst
    }
  }
  if {[llength $sources] == 0} {
    error "no buffer of the ungated tree within [expr {3 * $reach}] um of [$inst getName]'s clock pin on a path that crosses no macro"
  }
  set link [clock_buffer [lindex $link_masters 0] clock_memory_$index [[$nearest findITerm Y] getNet] \
    [expr {$x + $side * $dbu}] $y]
  $clock_pin connect [[$link findITerm Y] getNet]
  dict set links $inst [dict create link $link sources $sources repeaters {} tried {} \
    corrections {} measured {} miss 0.0 stages {} done 0]
  incr index
}
foreach master $link_masters {
  dict for {inst entry} $links {
    [dict get $entry link] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  dict for {inst entry} $links {
    set link_pin [sta::find_pin [[dict get $entry link] getName]/A]
    set memory_pin [get_pins [$inst getName]/clk]
    dict set links $inst stages $master [list [expr {[clock_arrival $memory_pin] - [clock_arrival $link_pin]}] \
      [expr {[early_arrival $memory_pin] - [early_arrival $link_pin]}]]
  }
}
dict for {inst entry} $links {
  dict set links $inst drivers [memory_drivers $inst]
}

# Each attempt predicts every untried source and drive strength from the
# timed stages, builds the best, measures, and corrects later predictions
# with the same number of repeaters by the error. A source once measured
# predicts its other drive strengths and repeater counts from that
# measurement, apart by the difference of the links' timed stages and one
# repeater's delay, and a prediction from the timed stages alone costs a
# tenth of the worst miss of such predictions so far. On the tracker the
# shared correction swung between the tree's leaf buffers and its pads for
# all eight attempts, and on the lane of the moved memories one pilot store
# came within 0.7 ps of the aim at SS in eight attempts with its sources'
# other drive strengths untried.
puts $report [format "memory leads against the mean of the flops that drive them, aim %.0f to %.0f ps at SS and %.0f to %.0f ps at FF" \
  {*}[dict get $lead_aims late] {*}[dict get $lead_aims early]]
flush $report
for {set attempt 1} {$attempt <= 12} {incr attempt} {
  set open 0
  dict for {inst entry} $links {
    if {[dict get $entry done]} {
      continue
    }
    incr open
    lassign [dict get $entry drivers] drivers_late drivers_early count
    set best ""
    set best_cost 1e9
    foreach item [dict get $entry sources] {
      lassign $item source repeaters
      set times [list [clock_arrival [sta::find_pin [$source getName]/Y]] [early_arrival [sta::find_pin [$source getName]/Y]]]
      foreach master $link_masters {
        if {[list $source $master $repeaters] in [dict get $entry tried]} {
          continue
        }
        set cost [expr {0.5 * $repeaters}]
        set leads {}
        set known {}
        set swap {0.0 0.0}
        foreach other [linsert [lsearch -all -inline -not -exact $link_masters $master] 0 $master] {
          set key [list [$source getName] $other]
          if {[dict exists $entry measured $key]} {
            set known [dict get $entry measured $key]
            set swap [lmap now [dict get $entry stages $master] then [dict get $entry stages $other] {expr {$now - $then}}]
            break
          }
        }
        foreach corner {late early} drivers [list $drivers_late $drivers_early] arrival $times \
          stage [dict get $entry stages $master] repeater $repeater_delay \
          offset [expr {[dict exists $entry corrections $repeaters] ? [dict get $entry corrections $repeaters] : {0.0 0.0}}] \
          change $swap {
          lassign [dict get $lead_aims $corner] low high
          if {$known ne ""} {
            lassign $known measured_late measured_early measured_repeaters
            set measured [expr {$corner eq "late" ? $measured_late : $measured_early}]
            set lead [expr {$measured - $change - ($repeaters - $measured_repeaters) * $repeater}]
          } else {
            set lead [expr {$drivers - $arrival - $stage - $repeaters * $repeater - $offset}]
          }
          set cost [expr {$cost + max(0.0, $low - $lead, $lead - $high) + 0.01 * abs($lead - ($low + $high) / 2)}]
          lappend leads $lead
        }
        if {$known eq ""} {
          set cost [expr {$cost + 0.1 * [dict get $entry miss]}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $source $master $leads $repeaters [expr {$known eq ""}]]
        }
      }
    }
    lassign $best source master predicted repeaters from_stages
    dict set links $inst tried [linsert [dict get $links $inst tried] end [list $source $master $repeaters]]
    remove_buffers [dict get $entry repeaters]
    lassign [[dict get $entry link] getLocation] x y
    dict set links $inst repeaters [link_source [dict get $entry link] $source $x $y $repeaters]
    [dict get $entry link] swapMaster [[ord::get_db] findMaster $master]
    dict set links $inst predicted $predicted
    dict set links $inst repeater_count $repeaters
    dict set links $inst source [$source getName]
    dict set links $inst source_inst $source
    dict set links $inst master $master
    dict set links $inst from_stages $from_stages
  }
  if {$open == 0} {
    break
  }
  estimate_parasitics -placement
  dict for {inst entry} $links {
    if {[dict get $entry done]} {
      continue
    }
    lassign [dict get $entry drivers] drivers_late drivers_early count
    set memory_pin [get_pins [$inst getName]/clk]
    set lead_late [expr {$drivers_late - [clock_arrival $memory_pin]}]
    set lead_early [expr {$drivers_early - [early_arrival $memory_pin]}]
    lassign [dict get $entry predicted] predicted_late predicted_early
    set repeaters [dict get $entry repeater_count]
    set offset [expr {[dict exists $entry corrections $repeaters] ? [dict get $entry corrections $repeaters] : {0.0 0.0}}]
    dict set links $inst corrections $repeaters [list [expr {[lindex $offset 0] + $predicted_late - $lead_late}] \
      [expr {[lindex $offset 1] + $predicted_early - $lead_early}]]
    lassign [dict get $lead_aims late] late_low late_high
    lassign [dict get $lead_aims early] early_low early_high
    set hit [expr {$lead_late >= $late_low && $lead_late <= $late_high \
      && $lead_early >= $early_low && $lead_early <= $early_high}]
    dict set links $inst done $hit
    dict set links $inst leads [list $lead_late $lead_early]
    set outside [expr {max(0.0, $late_low - $lead_late, $lead_late - $late_high) \
      + max(0.0, $early_low - $lead_early, $lead_early - $early_high)}]
    if {![dict exists $entry nearest] || $outside < [lindex [dict get $entry nearest] 0]} {
      dict set links $inst nearest [list $outside [dict get $entry source_inst] [dict get $entry master] $repeaters]
    }
    dict set links $inst measured [list [dict get $entry source] [dict get $entry master]] \
      [list $lead_late $lead_early $repeaters]
    if {[dict get $entry from_stages]} {
      dict set links $inst miss [expr {max([dict get $entry miss], abs($predicted_late - $lead_late), \
        abs($predicted_early - $lead_early))}]
    }
    puts $report [format "%-40s %-28s %d repeaters, %-20s SS lead %5.1f ps, FF lead %5.1f ps, %d drivers%s" \
      [$inst getName] [dict get $entry source] [llength [dict get $links $inst repeaters]] [dict get $entry master] \
      $lead_late $lead_early $count [expr {$hit ? "" : ", outside the aim"}]]
  }
  flush $report
}
# A memory still outside the aim gets its nearest measured link back when
# that lies within LEAD_TOLERANCE ps of the aim over both corners, since
# the aim only limits the hold buffers at the memory's inputs and its share
# of the spread, and sign-off times the result either way.
set rebuilt 0
dict for {inst entry} $links {
  if {[dict get $entry done]} {
    continue
  }
  lassign [dict get $entry nearest] outside source master repeaters
  if {$outside > $::env(LEAD_TOLERANCE)} {
    continue
  }
  remove_buffers [dict get $entry repeaters]
  lassign [[dict get $entry link] getLocation] x y
  dict set links $inst repeaters [link_source [dict get $entry link] $source $x $y $repeaters]
  [dict get $entry link] swapMaster [[ord::get_db] findMaster $master]
  dict set links $inst source [$source getName]
  dict set links $inst master $master
  dict set links $inst done 2
  incr rebuilt
}
if {$rebuilt > 0} {
  estimate_parasitics -placement
  dict for {inst entry} $links {
    if {[dict get $entry done] != 2} {
      continue
    }
    lassign [dict get $entry drivers] drivers_late drivers_early count
    set memory_pin [get_pins [$inst getName]/clk]
    set lead_late [expr {$drivers_late - [clock_arrival $memory_pin]}]
    set lead_early [expr {$drivers_early - [early_arrival $memory_pin]}]
    puts $report [format "%-40s %-28s %d repeaters, %-20s SS lead %5.1f ps, FF lead %5.1f ps, %d drivers, nearest to the aim" \
      [$inst getName] [dict get $entry source] [llength [dict get $links $inst repeaters]] [dict get $entry master] \
      $lead_late $lead_early $count]
  }
  flush $report
}
global_connect
set misses {}
dict for {inst entry} $links {
  if {![dict get $entry done]} {
    lappend misses [$inst getName]
  }
}
if {[llength $misses] > 0} {
  close $report
  error "memory lead more than $::env(LEAD_TOLERANCE) ps outside its aim at SS or FF after twelve attempts: $misses"
}
report_clock_classes $report "memories joined"

# Scan order along the tree. Stitched by location before the tree exists,
# chain neighbours mostly sit on different leaves, often behind different
# clock gates, and the derates over their unshared clock paths outweigh a
# shift path's clock-to-output: the tracker's shift paths then took 6,452
# of its 7,269 hold buffers, and 76 of 989 in this order. Each chain keeps
# its flops and both ends, so the chain report stands, and the flops
# between follow the tree depth first, each branch in the mean of its
# flops' old places, so that neighbours share a leaf or the buffer above.

# buffers and clock gates from the clock port to the driver of a pin's net
proc clock_nodes {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {![info exists ::clock_node_lists($key)]} {
    set node [[$net getFirstOutput] getInst]
    set above {}
    if {[is_buffer $node]} {
      set above [clock_nodes [$node findITerm A]]
    } elseif {[string match ICG* [[$node getMaster] getName]]} {
      set above [clock_nodes [$node findITerm CLK]]
    }
    set ::clock_node_lists($key) [linsert $above end [$node getName]]
  }
  return $::clock_node_lists($key)
}

# the flop whose scan input a net reaches, directly or through the
# buffers that repair put on a long hop or on the port
proc next_scan_flop {net} {
  set pending [list $net]
  set visited 0
  while {[llength $pending] > 0 && $visited < 16} {
    set pending [lassign $pending current]
    incr visited
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_flop [$iterm getInst]]} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return NULL
}

# flops of a chain in shift order
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next [next_scan_flop $net]
    if {$next eq "NULL" || $next in $flops} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc visit_branch {node} {
  if {[info exists ::branch_flop($node)]} {
    lappend ::scan_order $::branch_flop($node)
    return
  }
  set ranked {}
  foreach child [lsort [dict keys $::branch_children($node)]] {
    lappend ranked [list [expr {$::branch_sum($child) / $::branch_count($child)}] $child]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    visit_branch [lindex $entry 1]
  }
}

proc hop_figures {flops} {
  set length 0.0
  set shared 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
    if {[lindex [clock_nodes [$a findITerm CLK]] end] eq [lindex [clock_nodes [$b findITerm CLK]] end]} {
      incr shared
    }
  }
  return [list $length $shared]
}

set stitched {0.0 0}
set ordered {0.0 0}
set removed_buffers 0
set hops 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 3} {
    error "chain $chain holds [llength $flops] flops"
  }
  array unset branch_sum
  array unset branch_count
  array unset branch_children
  array unset branch_flop
  set position 0
  foreach inst [lrange $flops 1 end-1] {
    set terminal flop:[$inst getName]
    set branch_flop($terminal) $inst
    set parent ""
    foreach node [concat [list ""] [clock_nodes [$inst findITerm CLK]] [list $terminal]] {
      if {![info exists branch_count($node)]} {
        set branch_sum($node) 0.0
        set branch_count($node) 0
        set branch_children($node) {}
      }
      set branch_sum($node) [expr {$branch_sum($node) + $position}]
      incr branch_count($node)
      if {$node ne ""} {
        dict set branch_children($parent) $node 1
      }
      set parent $node
    }
    incr position
  }
  set scan_order [list [lindex $flops 0]]
  visit_branch ""
  lappend scan_order [lindex $flops end]
  if {[llength $scan_order] != [llength $flops]} {
    error "chain $chain reordered to [llength $scan_order] of [llength $flops] flops"
  }

  # stitch: each SI from the QN of the flop before; a buffer that fed a
  # scan input and is left without loads goes
  set scan_buffers {}
  foreach inst [lrange $scan_order 1 end] {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend scan_buffers [$driver getInst]
    }
  }
  foreach previous [lrange $scan_order 0 end-1] inst [lrange $scan_order 1 end] {
    set input [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$previous getName]/QN is unconnected"
    }
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  while {[llength $scan_buffers] > 0} {
    set scan_buffers [lassign $scan_buffers buffer]
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0
        || [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]] > 0)} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL" && [is_buffer [[$input getFirstOutput] getInst]]} {
      lappend scan_buffers [[$input getFirstOutput] getInst]
    }
    incr removed_buffers
  }
  set stitched [lmap sum $stitched value [hop_figures $flops] {expr {$sum + $value}}]
  set ordered [lmap sum $ordered value [hop_figures $scan_order] {expr {$sum + $value}}]
  incr hops [expr {[llength $flops] - 1}]
}
puts $report [format "scan order along the tree: mean hop %.1f to %.1f um, neighbours on one leaf %d to %d of %d, %d scan buffers removed" \
  [expr {[lindex $stitched 0] / $dbu / $hops}] [expr {[lindex $ordered 0] / $dbu / $hops}] \
  [lindex $stitched 1] [lindex $ordered 1] $hops $removed_buffers]
flush $report

# legalise the tree
detailed_placement

# repair against the built tree, with the SDC read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
hold_test_mode
estimate_parasitics -placement
repair_design

# The tracker's setup repair ran 25 minutes without ending an iteration,
# in the reconvergence credit of each check and in the slew estimates of
# buffer removal. Setup is repaired without the credit, which is pessimistic
# by at most the derates' share of the common clock path, and removes no
# buffers.
set sta_crpr_enabled 0
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
set sta_crpr_enabled 1
# Hold buffers are bounded by the share of the cell area that the
# hold-buffer target allows, not by the tool's count of 10%.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

estimate_parasitics -placement
report_clock_classes $report "after repair, SS"
close $report

save_stage 8_cts
report_stage 8_cts
