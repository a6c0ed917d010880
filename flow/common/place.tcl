source $::env(FLOW_COMMON)/stage.tcl
open_stage 4_scan

# one tie cell per load, placed with the rest
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$::env(GLOBAL_PLACEMENT_ARGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Position of a point along a Hilbert curve over an n x n grid. The curve
# starts in the south-west corner and ends in the south-east one, so a chain
# laid along it starts and ends near the south edge.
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

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$count < $chains} {
  error "$count scan flops for $chains chains"
}

# One chain per vertical strip of equal flop count, each strip walked along
# its own Hilbert curve from the south edge and back to it.
set core [$block getCoreArea]
set bottom [$core yMin]
set height [expr {[$core yMax] - $bottom}]
set grid 256
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set left [lindex $strip 0 1]
  set width [expr {max(1, [lindex $strip end 1] - $left)}]
  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set column [expr {min($grid - 1, int(double($x - $left) / $width * $grid))}]
    set row [expr {min($grid - 1, int(double($y - $bottom) / $height * $grid))}]
    lappend ordered [list [hilbert $grid $column $row] $x $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach item $ordered {
    lappend insts [lindex $item 2]
  }

  # The chain must not end on a synchronizer's first stage, so the last
  # flop that is not one moves to the end.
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

  # scan_out was tied low in the netlist; its tie cell goes when it drives nothing else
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

  puts $report "chain $chain length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
}
close $report

save_stage 5_place
report_stage 5_place
