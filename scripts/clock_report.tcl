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
set sram_early_aim [expr {$::env(FLAT_CORNER) eq "ss" ? {-40.0 -20.0} : {-30.0 -15.0}}]
set memory_classes {256x128 256x32 64x256}

proc class_of {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^fakeram7?_(\d+x\d+)$} $master -> size]} {
    return $size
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
  set class [class_of $cell]
  if {$class ni [concat flop gate $memory_classes]} {
    error "unknown memory class $class at $name"
  }
  dict set arrival $name [list [level_of $name] $class [expr {($early_time + $late_time) / 2.0}]]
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

# Insertion by level and class: arrivals, and the latest late arrival,
# which the insertion limit binds.
set classes [concat flop gate $memory_classes]
puts $report [format "%-10s %-7s %7s %9s %9s %9s %9s" level class sinks min mean max late]
foreach level [concat top $partitions] {
  foreach class $classes {
    set values {}
    set latest {}
    dict for {name entry} $arrival {
      if {[lindex $entry 0] eq $level && [lindex $entry 1] eq $class} {
        lappend values [lindex $entry 2]
        lappend latest [dict get $late $name]
      }
    }
    if {[llength $values]} {
      lassign [statistics $values] count low average high
      set last [tcl::mathfunc::max {*}$latest]
      puts $report [format "%-10s %-7s %7d %9.1f %9.1f %9.1f %9.1f" $level $class $count $low $average $high $last]
      result clock_level $level $class $count [format "%.1f %.1f %.1f %.1f" $low $average $high $last]
    }
  }
  if {$level ne "top"} {
    lassign [statistics [dict get $port_arrival $level]] count low average high
    puts $report [format "%-10s %-7s %7d %9.1f %9.1f %9.1f" $level port $count $low $average $high]
    result clock_level $level port $count [format "%.1f %.1f %.1f %.1f" $low $average $high $high]
  }
}
puts $report ""

# each memory class over the die
puts $report [format "%-18s %7s %9s %9s %9s %9s" "memory clock pins" sinks min mean max late]
foreach class $memory_classes {
  set values {}
  set latest {}
  dict for {name entry} $arrival {
    if {[lindex $entry 1] eq $class} {
      lappend values [lindex $entry 2]
      lappend latest [dict get $late $name]
    }
  }
  if {![llength $values]} {
    error "no $class memory clock pin on clk"
  }
  lassign [statistics $values] count low average high
  set last [tcl::mathfunc::max {*}$latest]
  puts $report [format "%-18s %7d %9.1f %9.1f %9.1f %9.1f" $class $count $low $average $high $last]
  result clock_class $class $count [format "%.1f %.1f %.1f %.1f" $low $average $high $last]
}
puts $report ""

# The top level's trunk runs from the pin to the root buffer, the last of
# clock_trunk_*. A partition's branch ends at the first cells behind its
# clock pin, so it holds the partition's own wire from the pin; a group of
# top-level registers' branch ends at its last branch buffer, where the
# group's own tree starts.
proc output_arrival {instance} {
  set pin [get_pins -quiet $instance/Y]
  if {$pin eq ""} {
    error "no clock buffer $instance"
  }
  set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  foreach time $times {
    if {![string is double -strict $time]} {
      error "no clock arrival at $instance/Y"
    }
  }
  return $times
}

proc last_buffer {prefix} {
  set last -1
  foreach cell [get_cells -quiet ${prefix}_*] {
    if {[regexp "^${prefix}_(\\d+)\$" [get_full_name $cell] -> index]} {
      set last [expr {max($last, $index)}]
    }
  }
  if {$last < 0} {
    error "no buffer ${prefix}_N in the top level"
  }
  return ${prefix}_$last
}

set root [last_buffer clock_trunk]
lassign [output_arrival $root] early_root late_root
set root_arrival [expr {($early_root + $late_root) / 2.0}]
puts $report [format "trunk, clk to the root buffer %s: %.1f (late %.1f)" $root $root_arrival $late_root]
result clock_trunk $root [format "%.1f %.1f" $root_arrival $late_root]
puts $report [format "%-12s %9s %9s  %s" branch delay late end]
foreach instance $partitions {
  lassign [statistics [dict get $port_arrival $instance]] count low average high
  set delay [expr {$average - $root_arrival}]
  puts $report [format "%-12s %9.1f %9.1f  first cells behind %s/clk" $instance $delay [expr {$high - $root_arrival}] $instance]
  result clock_branch $instance [format "%.1f" $delay]
}
foreach group {band_west band_east south column rows} {
  set buffer [last_buffer clock_$group]
  lassign [output_arrival $buffer] early_time late_time
  set delay [expr {($early_time + $late_time) / 2.0 - $root_arrival}]
  puts $report [format "%-12s %9.1f %9.1f  %s" $group $delay [expr {$late_time - $root_arrival}] $buffer]
  result clock_branch $group [format "%.1f" $delay]
}
puts $report ""

# insertion and skew over every core flop and SRAM clock pin in the die
set sinks {}
set latest 0.0
set latest_pin ""
dict for {name entry} $arrival {
  if {[lindex $entry 1] ne "gate"} {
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
    if {[lindex $entry 0] eq $level && [lindex $entry 1] ne "gate"} {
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
  if {[lindex $entry 1] ni $memory_classes} {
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
