# Run by scripts/flat_timing.py once for each mode and corner, with the
# FLAT_* variables set. Figures go to results.txt as key and value lines.

set scripts [file dirname [file normalize [info script]]]
set out $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]
set started [clock seconds]

proc result {key args} {
  puts $::results "$key [join $args]"
  flush $::results
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# the partition instance that holds a pin, or top
proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

result mode $::env(FLAT_MODE)
result corner $::env(FLAT_CORNER)

# libraries
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design birjand_eq

# A netlist written with its fillers and taps holds cells without Liberty
# and without pins. Any other cell left without a model means that a
# module or library is missing.
set cells 0
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr cells
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no model: a netlist or library is missing"
  }
  incr physical
}
result cells [expr {$cells - $physical}]
result physical_cells $physical

# parasitics: the top level's own, then each partition under its instance
read_spef $::env(FLAT_TOP_SPEF)
set partitions {}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  if {[get_cells -quiet $instance] eq ""} {
    error "birjand_eq has no instance $instance"
  }
  read_spef -path $instance $spef
  lappend partitions $instance
}
result load_seconds [expr {[clock seconds] - $started}]

# Every loaded net must be annotated. A driver without a net or without
# loads (an unused port bit, a buffer whose output was left open) carries
# nothing, so it is listed but not counted.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set listing [open $out/unannotated.txt]
set kind ""
set loaded {}
set open_drivers 0
foreach line [split [read $listing] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    result ${kind}_drivers $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  set object [get_ports -quiet $name]
  if {$object ne ""} {
    set object [sta::get_port_pin $object]
  } else {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    error "unannotated driver $name is neither a port nor a pin"
  }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr open_drivers
    continue
  }
  dict incr loaded "[level_of $name] $kind"
}
close $listing
if {$kind eq ""} {
  error "report_parasitic_annotation gave no count"
}
result open_drivers $open_drivers
set missing 0
foreach level [concat top $partitions] {
  foreach kind {unannotated partial} {
    set count [expr {[dict exists $loaded "$level $kind"] ? [dict get $loaded "$level $kind"] : 0}]
    result annotation $level $kind $count
    incr missing $count
  }
}
if {$missing > 0} {
  error "$missing loaded nets have no parasitics (by level in results.txt)"
}

# constraints, read as sign-off reads them
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL)}]
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
if {!$::env(FLAT_IDEAL)} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top level's SDC has no memory of its own. Flat, the partitions' SRAMs
# take the 10% derate that the partitions' SDCs give them, because they
# have only a typical view.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
result constrain_seconds [expr {[clock seconds] - $started}]

if {$::env(FLAT_TIMING)} {
  # slack summary
  foreach {side name} {max setup min hold} {
    result ${name}_wns [ps [sta::worst_slack_cmd $side]]
    result ${name}_tns [ps [sta::total_negative_slack_cmd $side]]
    result ${name}_failing [sta::endpoint_violation_count $side]
  }
  result endpoints [sta::endpoint_count]

  # worst paths, each labelled with the levels it starts and ends in
  set count $::env(FLAT_PATHS)
  foreach {side name} {max setup min hold} {
    set table [open $out/${name}_worst.txt w]
    puts $table [format "%10s  %-22s  %s" slack levels "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set levels "[level_of $start] -> [level_of $end]"
      if {[level_of $start] ne [level_of $end]} {
        append levels " crossing"
      }
      puts $table [format "%10.1f  %-22s  %s -> %s" [get_property $path_end slack] $levels $start $end]
    }
    close $table
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/${name}_paths.txt
  }

  # Paths through the partitions' pins, by the pair of levels they join.
  # Every partition port is registered next to its pin, so each pair's
  # worst path is one register-to-register transfer.
  set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
  result boundary_pins [llength $boundary]
  foreach {side name} {max setup min hold} {
    set worst {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 20000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set pair "[level_of $start]->[level_of $end]"
      set slack [get_property $path_end slack]
      if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
        dict set worst $pair [list $slack $start $end]
      }
      dict incr failing $pair [expr {$slack < 0}]
    }
    if {![dict size $worst]} {
      error "no $name path crosses a partition boundary"
    }
    set table [open $out/${name}_crossing.txt w]
    puts $table [format "%-22s %10s %8s  %s" levels "worst" failing "startpoint -> endpoint"]
    foreach pair [lsort [dict keys $worst]] {
      lassign [dict get $worst $pair] slack start end
      puts $table [format "%-22s %10.1f %8d  %s -> %s" $pair $slack [dict get $failing $pair] $start $end]
      result crossing_$name $pair [format %.1f $slack] [dict get $failing $pair]
    }
    close $table
  }

  # Setup checks, by kind. Each prints a count and its pins, and nothing
  # on a clean design.
  foreach kind {unconstrained_endpoints no_clock loops multiple_clock generated_clocks no_input_delay no_output_delay} {
    check_setup -verbose -$kind > $out/check_$kind.txt
    set listing [open $out/check_$kind.txt]
    set count 0
    foreach line [split [read $listing] \n] {
      if {[regexp {There (?:are|is) (\d+) } $line -> found]} {
        incr count $found
      } elseif {[string trim $line] ne "" && ![regexp {^\s|^Loop \d+} $line]} {
        error "check_setup -$kind: unread line '$line'"
      }
    }
    close $listing
    result check $kind $count
  }
}

if {$::env(FLAT_CLOCKS)} {
  source $scripts/clock_report.tcl
}

if {[info exists ::env(FLAT_BUDGETS)]} {
  source $scripts/budgets.tcl
}

result seconds [expr {[clock seconds] - $started}]
result complete 1
close $results
