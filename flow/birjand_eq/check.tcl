source $::env(FLOW_DIR)/views.tcl
read_libraries ss
read_partition_libraries ss
read_db $build/5_place.odb
source $::env(FLOORPLAN_BLOCKS)

# a query in the constraints that matches nothing stops the check
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "constraint matches nothing: $message"
  }
  ::sta::sta_warn_logged $id $message
}
read_constraints

set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every endpoint constrained, every input and output with a delay
check_setup -verbose > $build/reports/check_setup.txt
set file [open $build/reports/check_setup.txt]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  puts "FAIL: check_setup"
  incr failures
}

# partitions: fixed, in R0, where the packing put them, inside the core
# and apart
set core [$block getCoreArea]
set partitions [concat [instances_of eq_lane] [instances_of eq_tracker]]
if {[llength $partitions] != 5} {
  puts "FAIL: [llength $partitions] partitions, 5 expected"
  incr failures
}
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  set slot [expr {[[$inst getMaster] getName] eq "eq_tracker" ? "tracker" : "lane[regexp -inline {\d+$} $name]"}]
  lassign [dict get $block_boxes $slot] x0 y0
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ne "R0"} {
    puts "FAIL: $name is in [$inst getOrient], not R0"
    incr failures
  }
  if {abs([$box xMin] - [micron $x0]) > 1 || abs([$box yMin] - [micron $y0]) > 1} {
    puts "FAIL: $name is not where the packing put it"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: $name lies outside the core"
    incr failures
  }
}
for {set i 0} {$i < [llength $partitions]} {incr i} {
  set a [[lindex $partitions $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set b [[lindex $partitions $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL: [[lindex $partitions $i] getName] overlaps [[lindex $partitions $j] getName]"
      incr failures
    }
  }
}

# keep-out: no cell, and a routing obstruction on each of M1 to M7
lassign $keep_out x0 y0 x1 y1
lassign [list [micron $x0] [micron $y0] [micron $x1] [micron $y1]] kx0 ky0 kx1 ky1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
    puts "FAIL: [$inst getName] stands in the keep-out"
    incr failures
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    puts "FAIL: the keep-out has no $layer obstruction"
    incr failures
  }
}

# supplies: every cell on both nets, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net grid: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures placement checks failed"
}
puts "placement checks passed: constraints, [llength $partitions] partitions, keep-out, supplies"
