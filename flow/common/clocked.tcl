source $::env(FLOW_COMMON)/stage.tcl

# From the clock tree on, the SDC is read with the tree built, so that its
# port budgets count from the mean register arrival, and clocks propagate.
proc open_clocked_stage {input {corners {ss ff}}} {
  read_libraries $corners
  read_db $::build/$input.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  hold_test_mode
}

# test_mode is static in both of sign-off's modes, so repair leaves its
# paths to the clock gates' test enables alone. scan_en stays free, so
# that shift paths keep their hold repair.
proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}

# latest clock arrival at a pin, ps
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc arrival_summary {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# sinks of the core clock by class
proc clock_sinks {} {
  set flops {}
  set gates {}
  set memories {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      lappend memories $pin
    } elseif {[string match ICG* $master]} {
      lappend gates $pin
    } else {
      lappend flops $pin
    }
  }
  foreach pin [get_pins -quiet -hierarchical */CLK -filter "direction == input"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    }
  }
  return [list flops $flops gates [lsort -unique $gates] memories $memories]
}

# insertion per sink class at the corners loaded, into a report file
proc report_clock_classes {file title} {
  set sinks [clock_sinks]
  puts $file $title
  puts $file [format "%-10s %6s %8s %8s %8s" class sinks min_ps mean_ps max_ps]
  dict for {class pins} $sinks {
    lassign [arrival_summary $pins] count low mean high
    puts $file [format "%-10s %6d %8.1f %8.1f %8.1f" $class $count $low $mean $high]
  }
}
