source $::env(FLOW_DIR)/views.tcl
source $::env(FLOW_DIR)/clocking.tcl

# One corner per session, so that every figure is that corner's own.
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
read_libraries $corner
read_partition_libraries $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $build/final.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# midpoint of the early and late arrival of the rising edge, ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc summary {pins} {
  if {[llength $pins] == 0} {
    error "no pins to summarize"
  }
  set values [lmap pin $pins {arrival $pin}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# the group of a top-level register: the branch whose buffer its clock
# passes last on the way up
set block [ord::get_db_block]
proc group_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ungrouped
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(band_west|band_east|south|column|rows)_\d+$} [$inst getName] -> group]} {
      return $group
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ungrouped
    }
  }
  return ungrouped
}

set file [open $build/reports/clock_tree_${stage}_$corner.txt w]
puts $file "Clock tree of $stage at [string toupper $corner], parasitics $parasitics"
puts $file "Arrival is the midpoint of the early and late arrival of the rising edge at clk's sinks, ps."
puts $file ""

# partitions: clock pin, and the registers inside by the view's insertion
set sinks [clock_sinks]
set low 1e9
set high -1e9
puts $file [format "%-10s %10s %10s %10s %10s" partition pin view_min view_max registers]
foreach master {eq_lane eq_tracker} {
  set view [view_insertion $master $corner]
  foreach pin [dict get $sinks $master] {
    set at [arrival $pin]
    set first [expr {$at + [dict get $view min]}]
    set last [expr {$at + [dict get $view max]}]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
    puts $file [format "%-10s %10.1f %10.1f %10.1f %5.0f..%-5.0f" [get_full_name [get_cells -of_objects $pin]] \
      $at [dict get $view min] [dict get $view max] $first $last]
  }
}
puts $file ""

# top-level registers on clk, by group, then reg_clk's
set groups {}
foreach pin [dict get $sinks flops] {
  dict lappend groups [group_of $pin] $pin
}
puts $file [format "%-22s %6s %8s %8s %8s" registers count min mean max]
lassign [summary [dict get $sinks flops]] count first mean last
set low [expr {min($low, $first)}]
set high [expr {max($high, $last)}]
puts $file [format "%-22s %6d %8.1f %8.1f %8.1f" "clk, all" $count $first $mean $last]
foreach group [lsort [dict keys $groups]] {
  lassign [summary [dict get $groups $group]] count first mean last
  puts $file [format "%-22s %6d %8.1f %8.1f %8.1f" "clk, $group" $count $first $mean $last]
}
lassign [summary [dict get $sinks gates]] count first mean last
puts $file [format "%-22s %6d %8.1f %8.1f %8.1f" "clk, clock gates" $count $first $mean $last]
lassign [summary [all_registers -clock_pins -clock reg_clk]] count first mean last
puts $file [format "%-22s %6d %8.1f %8.1f %8.1f" "reg_clk" $count $first $mean $last]
puts $file ""

# flat figures over clk's flops and memories, those inside the partitions
# taken from their views
puts $file [format "insertion to any sink on clk: %.1f ps (limit 595 at SS)" $high]
puts $file [format "flat skew on clk: %.1f ps (limit 100), from %.1f to %.1f ps" [expr {$high - $low}] $low $high]
close $file
