source $::env(FLOW_COMMON)/stage.tcl

# From the clock tree on, the SDC is read with the tree built, so that its
# port budgets count from the mean register arrival, and clocks propagate.
proc open_clocked_stage {input {corners {ss ff}}} {
  read_libraries $corners
  read_db $::build/$input.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  hold_test_mode
}

# test_mode is static in both of sign-off's modes, so repair leaves its
# paths to the clock gates' test enables alone. scan_en stays free, so
# that shift paths keep their hold repair.
proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}

# latest clock arrival at a pin (SS), ps
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# earliest clock arrival at a pin (FF), ps
proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc arrival_summary {pins {corner late}} {
  set values {}
  foreach pin $pins {
    set arrival [expr {$corner eq "late" ? [clock_arrival $pin] : [early_arrival $pin]}]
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

# Clock pins of the registers that capture the partition's inputs and of
# those that drive its outputs. Clock, reset and test ports are left out.
proc boundary_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {rst_n scan_en test_mode} || [string match scan_in* $name]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] == 1} {
        dict set inputs [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      if {[llength $clock_pin] == 1} {
        dict set outputs [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [list inputs $inputs outputs $outputs]
}

# Insertion per sink class at SS and FF, into a report file. Flops are
# split into the partition's input registers, output registers and the rest.
proc report_clock_classes {file title} {
  set sinks [clock_sinks]
  set boundary [boundary_registers]
  set core {}
  foreach pin [dict get $sinks flops] {
    set name [get_full_name $pin]
    if {![dict exists $boundary inputs $name] && ![dict exists $boundary outputs $name]} {
      lappend core $pin
    }
  }
  set classes [list flops [dict get $sinks flops] core $core \
    inputs [dict values [dict get $boundary inputs]] outputs [dict values [dict get $boundary outputs]] \
    gates [dict get $sinks gates] memories [dict get $sinks memories]]
  puts $file $title
  puts $file [format "%-10s %6s %8s %8s %8s   %8s %8s %8s" class sinks ss_min ss_mean ss_max ff_min ff_mean ff_max]
  dict for {class pins} $classes {
    lassign [arrival_summary $pins] count low mean high
    lassign [arrival_summary $pins early] count early_low early_mean early_high
    puts $file [format "%-10s %6d %8.1f %8.1f %8.1f   %8.1f %8.1f %8.1f" $class $count $low $mean $high \
      $early_low $early_mean $early_high]
  }
  set leaves [dict get $sinks flops]
  if {[lindex [arrival_summary [dict get $sinks memories]] 2] > 0} {
    set leaves [concat $leaves [dict get $sinks memories]]
  }
  lassign [arrival_summary $leaves] count low mean high
  lassign [arrival_summary $leaves early] count early_low early_mean early_high
  puts $file [format "spread over flops and memories: %.1f ps at SS, %.1f ps at FF" \
    [expr {$high - $low}] [expr {$early_high - $early_low}]]
  flush $file
}
