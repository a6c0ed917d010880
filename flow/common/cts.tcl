source $::env(FLOW_COMMON)/clocked.tcl

read_libraries {ss ff}
read_db $build/7_detail.odb
read_constraints
set_wire_rc -clock -layer M5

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

set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets

write_db $build/8_cts_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $build/reports/8_cts_clock.txt w]
report_clock_classes $report "tree as built, SS"

# pad the root to the common insertion target with buffers next to the pin
set target $::env(CLOCK_INSERTION_TARGET)
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pad_x [expr {[$pin_box xCenter] / double($dbu)}]
set pad_y [expr {[$pin_box yCenter] / double($dbu) + 2.0}]
set pads 0
while {1} {
  lassign [arrival_summary [dict get [clock_sinks] flops]] count low mean high
  set short [expr {$target - $mean}]
  if {$short < 12} {
    break
  }
  incr pads
  if {$pads > 24} {
    error "root padding did not reach $target ps (mean $mean ps)"
  }
  set root [[$block findBTerm clk] getNet]
  insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [$root getName] \
    -location [list $pad_x $pad_y] -buffer_name clock_pad_$pads -net_name clk_pad_$pads
  estimate_parasitics -placement
}
puts $report "root padding: $pads buffers, mean flop arrival [format %.1f $mean] ps against $target ps"

# Each memory gets a buffer of its own next to its clock pin, fed from the
# ungated tree at the point whose arrival puts the memory 20 to 30 ps ahead
# of the flops that drive its inputs. That lead keeps hold at the memory
# inputs from taking thousands of buffers.
proc memory_target {inst} {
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
  lassign [arrival_summary $drivers] count low mean high
  set early 0.0
  foreach pin $drivers {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list $mean $count [expr {$early / $count}]]
}

# buffers of the ungated tree, found by walking from the clock port
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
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

# A memory's own buffer stands next to its clock pin, so its output wire is
# short and its delay scales with the corner as the flops' tree does. Its
# source is a buffer of the ungated tree within reach of the memory.
set buffer_delay 20.0
set reach 60.0
set memory_links {}
foreach inst $memories {
  lassign [memory_target $inst] drivers_mean count drivers_early
  set wanted [expr {$drivers_mean - 40 - $buffer_delay}]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_cost 1e9
  foreach buffer_inst $candidates {
    lassign [$buffer_inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [clock_arrival [get_pins [$buffer_inst getName]/Y]]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $buffer_inst
    }
  }
  if {$best eq ""} {
    error "no clock buffer within $reach um of [$inst getName]"
  }
  set index [llength $memory_links]
  set source_net [[$best findITerm Y] getNet]
  set net [odb::dbNet_create $block clk_memory_$index]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] clock_memory_$index]
  [$driver findITerm A] connect $source_net
  [$driver findITerm Y] connect $net
  $clock_pin connect $net
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set side -4.0
  } else {
    set side 4.0
  }
  $driver setLocation [expr {round($x + $side * $dbu)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED
  lappend memory_links [list $inst $best $drivers_mean $count $drivers_early]
}
global_connect

# Where the lead falls short of 30 ps, the source moves up the tree one
# buffer at a time. The lead is aimed at 40 ps at SS, which leaves about
# 15 ps at FF, where the cells speed up and the wires do not. It is
# reported at the latest (SS) and earliest (FF) arrivals.
estimate_parasitics -placement
puts $report "memories: clock arrival against the mean of the flops that drive them, SS"
foreach link $memory_links {
  lassign $link inst buffer_inst drivers_mean count drivers_early
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  set driver [$driver getInst]
  for {set step 0} {$step < 8} {incr step} {
    set arrival [clock_arrival [get_pins [$inst getName]/clk]]
    if {$drivers_mean - $arrival >= 30} {
      break
    }
    set output [[[$driver findITerm A] getNet] getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set parent [$output getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set upper [[$parent findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $upper
    estimate_parasitics -placement
  }
  set source [[[$driver findITerm A] getNet] getFirstOutput]
  set source [expr {$source eq "NULL" ? "clk" : [[$source getInst] getName]}]
  set early [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
  puts $report [format "%-40s %-24s latest %6.1f ps, lead %5.1f ps; earliest %6.1f ps, lead %5.1f ps; %d drivers" \
    [$inst getName] $source $arrival [expr {$drivers_mean - $arrival}] $early [expr {$drivers_early - $early}] $count]
}

# legalise the tree
detailed_placement

# repair against the built tree, with the SDC read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
hold_test_mode
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Scan paths between neighbours on different branches of the tree take most
# of the hold buffers. Their count is bounded by the share of the cell area
# that the hold-buffer target allows, not by the tool's count of 10%.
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
