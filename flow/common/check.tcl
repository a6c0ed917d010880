source $::env(FLOW_COMMON)/stage.tcl
read_libraries ss
read_db $build/5_place.odb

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

# memories: placed, fixed, inside the core, on the grid, in an orientation
# that keeps their M4 pins horizontal, and apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL: $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "FAIL: $name is in [$inst getOrient]"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "FAIL: $a overlaps $b"
      incr failures
    }
  }
}
if {[llength $macros] == 0} {
  puts "FAIL: no memories found"
  incr failures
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
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    puts "FAIL: $net grid: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures placement checks failed"
}
puts "placement checks passed: constraints, [llength $macros] memories, supplies"
