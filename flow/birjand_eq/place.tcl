source $::env(FLOW_DIR)/views.tcl
open_top_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one tie cell per load
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Scan flops. scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH
# of its drive strength, keeping its name, connections and QN polarity. The
# reset synchronizers' DFFASRHQN have no scan twin, and test mode bypasses
# them.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
set left [get_cells -quiet -filter "ref_name =~ DFF* && ref_name !~ DFFASRHQN*"]
if {[llength $left] > 0} {
  error "[llength $left] flops without a scan twin"
}
puts "swapped $swapped flops for scan flops"

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$::env(GLOBAL_PLACEMENT_ARGS)

# The merge's captured valids and pop registers stand with its order
# registers. A pop depends on the captured valid of the lane that the order
# selects; with each valid and pop register placed by its own lane's pins,
# the path from a valid of lane 2 or 3 through the order's select to lane
# 2's pop register crossed the band twice in one cycle (-169.9 ps against
# the global routes, runs/present_rtl_rebuild.rst). Together, the crossing
# moves into the paths from the lanes' result pins and to their pop pins,
# each a register-to-register path of its own.
set anchor [$block findInst {u_merge/order_lane\[0\]$_SDFFE_PN0P_}]
if {$anchor eq "NULL"} {
  error "no order register u_merge/order_lane\[0\]"
}
lassign [$anchor getLocation] anchor_x anchor_y
set gathered 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_merge/lane_res_pop*} $name] || [string match {u_merge/result_valid*} $name]} {
    $inst setLocation $anchor_x $anchor_y
    incr gathered
  }
}
if {$gathered != 8} {
  error "gathered $gathered of the merge's 8 valid and pop registers"
}
puts "place: the merge's $gathered valid and pop registers moved to its order register at [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] um"

# Position along a Hilbert curve over an n x n grid, so that a chain walks
# through neighbouring flops.
proc hilbert {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Two chains that never cross clock domains: chain 0 on clk, chain 1 on
# reg_clk. A chain must not end on a synchronizer's first stage, so the last
# flop that is not one moves to the end.
set die [$block getDieArea]
set grid 256
set report [open $build/reports/scan_chains.txt w]
foreach {chain clock} {0 clk 1 reg_clk} {
  set ordered {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($grid - 1, int(double($x - [$die xMin]) / [$die dx] * $grid))}]
    set row [expr {min($grid - 1, int(double($y - [$die yMin]) / [$die dy] * $grid))}]
    lappend ordered [list [hilbert $grid $column $row] [$inst getName] $inst]
  }
  if {[llength $ordered] == 0} {
    error "no scan flops on $clock"
  }
  set insts {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $ordered]] {
    lappend insts [lindex $item 2]
  }
  set end [expr {[llength $insts] - 1}]
  while {$end >= 0 && [string match $::env(SCAN_AVOID_LAST) [[lindex $insts $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain holds only synchronizer stages"
  }
  set tail [lindex $insts $end]
  set insts [lreplace $insts $end $end]
  lappend insts $tail

  # stitch: scan_in, SI through QN, scan_out
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out was tied low in the netlist, and its tie cell goes once it
  # drives nothing else
  set tie [$output getNet]
  $output disconnect
  $output connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tie
    }
  }
  puts $report "chain $chain clock $clock length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
}
close $report

report_stage 4_global

# every port switches through a buffer next to its pin
estimate_parasitics -placement
# test_mode is held by case analysis in both modes, and buffer_ports and
# repair_design leave such a net alone, which left the intake's clock gates
# on the bare port with 2.67 ns of slew. The case is lifted until its net
# is buffered.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The tracker's reset and test pins stand on its south edge, which faces the
# die's edge across a band of 6.48 um, while the logic that drives and reads
# them is north of the tracker. Global route treats the tracker as blocked on
# every layer up to its supply pins' M7, so it took five of these nets
# straight through it on M3 (1,305 gcells of overflow in run
# birjand_eq_route3), and a buffer under each pin changed nothing. Each pin
# gets a buffer in the band at the tracker's west or east corner, whichever
# is nearer the rest of its net, so the net runs along the band and up the
# channel beside the tracker. The net between pin and buffer is dont_touch,
# so that repair neither removes the buffer nor buffers that net. The
# buffer itself stays free, since global_connect skips a dont_touch instance.
set halo $::env(PARTITION_HALO)
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set south_buffers 0
foreach inst [instances_of eq_tracker] {
  set box [$inst getBBox]
  set band_y [expr {($core_y0 + [$box yMin] / double($dbu) - $halo) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getBBox] yMin] != [$box yMin]} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [lindex [[$other getInst] getLocation] 0]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    }
    if {[llength $others] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] connects to nothing"
    }
    if {[tcl::mathop::+ {*}$others] / double([llength $others]) < ([$box xMin] + [$box xMax]) / 2.0} {
      set x [expr {[$box xMin] / double($dbu) - $halo - 1.5}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $halo + 0.5}]
    }
    set pin_name [[$iterm getMTerm] getName]
    set tag [string map {[ _ ] {}} $pin_name]
    set buffer_name south_${tag}
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins [$inst getName]/$pin_name]] \
        -location [list $x $band_y] -buffer_name $buffer_name -net_name ${buffer_name}_out
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list $x $band_y] -buffer_name $buffer_name -net_name ${buffer_name}_in
    }
    incr south_buffers
  }
}
if {$south_buffers == 0} {
  error "no pin found on the tracker's south edge"
}
foreach net [$block getNets] {
  if {[string match south_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "buffered $south_buffers pins on the tracker's south edge"

# scan_en and test_mode reach every scan flop and clock gate and all five
# partitions. Repair alone left each a chain of buffers in series: scan_en
# settled 1.7 ns after its pin at SS before reaching a lane, and the tail of
# test_mode reached 624 ps of slew at the tracker's south buffer, which was
# added after repair. Each gets a two-level tree after the south buffers:
# one buffer per 20 um bin of loads and one per 100 um bin of those buffers,
# each at the load nearest the bin's centre of gravity so that it lands
# beside a row or a partition pin.
proc buffer_tree {port} {
  set inputs [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "$port does not end on one input buffer"
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $inputs] -filter "direction == output"]]
  set root [sta::sta_to_db_net $net]

  # Timing-driven placement has already hung a chain of buffers on the net.
  # They go first, so that the tree starts from every load. A buffer whose
  # output net is dont_touch (a south-edge buffer) counts as a load.
  set loads {}
  set chain {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![$output isDoNotTouch]} {
          lappend chain $inst
          lappend pending $output
          continue
        }
      }
      if {$current ne $root} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach {level bin cell} {1 20 BUFx12f_ASAP7_75t_L 2 100 BUFx24_ASAP7_75t_L} {
    set groups {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        error "[get_full_name $pin] has no location"
      }
      dict lappend groups "[expr {$x / [micron $bin]}] [expr {$y / [micron $bin]}]" [list $pin $x $y]
    }
    dict for {key members} $groups {
      if {[llength $members] < 2} {
        continue
      }
      set x_sum 0
      set y_sum 0
      foreach member $members {
        lassign $member pin x y
        incr x_sum $x
        incr y_sum $y
      }
      set x_mean [expr {double($x_sum) / [llength $members]}]
      set y_mean [expr {double($y_sum) / [llength $members]}]
      set nearest [lindex [lsort -real -index 0 [lmap member $members {
        lassign $member pin x y
        list [expr {hypot($x - $x_mean, $y - $y_mean)}] $x $y
      }]] 0]
      insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 0}] \
        -location [list [expr {[lindex $nearest 1] / double($dbu)}] [expr {[lindex $nearest 2] / double($dbu)}]] \
        -buffer_name ${port}_tree${level}_$count -net_name ${port}_tree${level}_${count}_net
      incr count
    }
  }
  puts "$port: [llength $chain] buffers removed, $count tree buffers"
}
buffer_tree scan_en
buffer_tree test_mode

# Gain buffering gives the other high-fanout nets, the resets among them,
# trees rather than the chains that slew repair alone leaves.
repair_design -buffer_gain 4.0
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

legalize
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

# the clock stage needs the trunk's reservations nearly empty
set file [open $build/reports/clock_reservation.txt w]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set inside 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      incr inside
    }
  }
  puts $file "reservation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] cells $inside"
}
close $file

save_stage 5_place
report_stage 5_place
report_worst_slack -min -digits 1
