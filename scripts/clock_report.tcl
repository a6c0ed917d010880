# Clock arrivals of the flat session in scripts/flat_timing.tcl, which
# sources this file once the design is linked, annotated and constrained.
# An arrival is the midpoint of the early and late latency of the rising
# edge, as sign-off measures it, and the insertion check also shows the
# latest late arrival.

set insertion_limit 595.0
set skew_limit 100.0
set partition_mean_aim 20.0

# A memory's link is cell delay, which scales by about 1.9 between SS and
# FF, so its lead is aimed per corner.
set sram_early_aim [expr {$::env(FLAT_CORNER) eq "ss" ? {-40.0 -25.0} : {-30.0 -15.0}}]

proc class_of {cell} {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return flop
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
  lindex [statistics $values] 2
}

# sinks on clk: register clock pins, SRAM clock pins and clock gates
set clock_pins [sta::all_registers -clock_pins]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  lappend clock_pins [get_pins [get_full_name $cell]/CLK]
}
set arrival {}
set late {}
set unclocked 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {"clk" ni $clocks} {
    if {![llength $clocks]} {
      incr unclocked
    }
    continue
  }
  set early_time [get_property $pin arrival_min_rise]
  set late_time [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_time] || ![string is double -strict $late_time]} {
    error "no clock arrival at $name"
  }
  set cell [get_cells -of_objects $pin]
  dict set arrival $name [list [level_of $name] [class_of $cell] [expr {($early_time + $late_time) / 2.0}]]
  dict set late $name $late_time
}
result clock_sinks [dict size $arrival]
result clock_unclocked_sinks $unclocked
if {![dict size $arrival]} {
  error "clk reaches no sink"
}

# Arrival at each partition's clock pin, taken at the first cells behind
# it. It holds the partition's own wire from the pin to those cells.
set port_arrival {}
foreach instance $partitions {
  set net [get_nets -quiet $instance/clk]
  if {$net eq ""} {
    error "no net clk inside $instance"
  }
  set times {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set early_time [get_property $pin arrival_min_rise]
    set late_time [get_property $pin arrival_max_rise]
    if {[string is double -strict $early_time] && [string is double -strict $late_time]} {
      lappend times [expr {($early_time + $late_time) / 2.0}]
    }
  }
  if {![llength $times]} {
    error "no arrival behind $instance/clk"
  }
  dict set port_arrival $instance $times
}

set report [open $out/clocks.txt w]
puts $report "clock arrivals on clk, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER), ps"
puts $report ""

# insertion by level and class
set classes {flop gate sram}
puts $report [format "%-10s %-6s %7s %9s %9s %9s" level class sinks min mean max]
foreach level [concat top $partitions] {
  foreach class $classes {
    set values {}
    dict for {name entry} $arrival {
      if {[lindex $entry 0] eq $level && [lindex $entry 1] eq $class} {
        lappend values [lindex $entry 2]
      }
    }
    if {[llength $values]} {
      lassign [statistics $values] count low average high
      puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f" $level $class $count $low $average $high]
      result clock_level $level $class $count [format "%.1f %.1f %.1f" $low $average $high]
    }
  }
  if {$level ne "top"} {
    lassign [statistics [dict get $port_arrival $level]] count low average high
    puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f" $level port $count $low $average $high]
    result clock_level $level port $count [format "%.1f %.1f %.1f" $low $average $high]
  }
}
puts $report ""

# insertion and skew over every core flop and SRAM clock pin in the die
set sinks {}
set latest 0.0
set latest_pin ""
dict for {name entry} $arrival {
  if {[lindex $entry 1] in {flop sram}} {
    lappend sinks [lindex $entry 2]
    if {[dict get $late $name] > $latest} {
      set latest [dict get $late $name]
      set latest_pin $name
    }
  }
}
lassign [statistics $sinks] count low average high
set skew [expr {$high - $low}]
set limit_note [expr {$::env(FLAT_CORNER) eq "ss" ? "limit $insertion_limit" : "limit applies at ss"}]
puts $report [format "flat, %d flops and SRAM clock pins: min %.1f mean %.1f max %.1f" $count $low $average $high]
puts $report [format "insertion, latest late arrival %.1f at %s (%s)" $latest $latest_pin $limit_note]
puts $report [format "skew %.1f (limit %.1f)" $skew $skew_limit]
result clock_mean [format %.1f $average]
result clock_insertion_late [format %.1f $latest]
result clock_skew [format %.1f $skew]

# partition means against each other
set lane_means {}
set level_means {}
foreach level [concat top $partitions] {
  set values {}
  dict for {name entry} $arrival {
    if {[lindex $entry 0] eq $level && [lindex $entry 1] in {flop sram}} {
      lappend values [lindex $entry 2]
    }
  }
  dict set level_means $level [mean $values]
  if {[string match *lane* $level]} {
    lappend lane_means [mean $values]
  }
}
set lane_average [mean $lane_means]
puts $report ""
puts $report "means of flops and SRAM clock pins, against the lanes' mean [format %.1f $lane_average]"
dict for {level value} $level_means {
  puts $report [format "%-10s %9.1f %+8.1f" $level $value [expr {$value - $lane_average}]]
  result clock_level_mean $level [format "%.1f %.1f" $value [expr {$value - $lane_average}]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $level_means]] - [tcl::mathfunc::min {*}[dict values $level_means]]}]
set lane_spread [expr {[tcl::mathfunc::max {*}$lane_means] - [tcl::mathfunc::min {*}$lane_means]}]
puts $report [format "spread of the lanes' means %.1f, of all levels' means %.1f (aim %.1f)" $lane_spread $spread $partition_mean_aim]
result clock_lane_spread [format %.1f $lane_spread]
result clock_level_spread [format %.1f $spread]

# Each SRAM's clock pin against the flops that drive its inputs. The SRAMs
# are meant to be clocked early there, because their inputs bind hold.
puts $report ""
puts $report [format "%-40s %9s %9s %9s %6s  aim %.0f to %.0f" sram clock drivers offset flops {*}$sram_early_aim]
dict for {name entry} $arrival {
  if {[lindex $entry 1] ne "sram"} {
    continue
  }
  set cell [get_cells -of_objects [get_pins $name]]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ne $name} {
      lappend inputs $pin
    }
  }
  set values {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set driver [get_full_name $pin]
    if {[dict exists $arrival $driver] && [lindex [dict get $arrival $driver] 1] eq "flop"} {
      lappend values [lindex [dict get $arrival $driver] 2]
    }
  }
  if {![llength $values]} {
    error "no flop drives the inputs of [get_full_name $cell]"
  }
  set offset [expr {[lindex $entry 2] - [mean $values]}]
  puts $report [format "%-40s %9.1f %9.1f %+9.1f %6d" [get_full_name $cell] [lindex $entry 2] [mean $values] $offset [llength $values]]
  result sram_offset [get_full_name $cell] [format %.1f $offset] [llength $values]
}
close $report
result clock_report 1
