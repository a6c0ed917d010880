# Sourced by flat_timing.tcl when FLAT_BUDGETS is set. FLAT_BUDGET_PINS
# lists, per partition port bit, the leaf pins on its net inside the
# partition: the loads of an input, the driver of an output. Figures go to
# budgets.txt in ps, times relative to the partition's mean clock arrival.

set budget_results [open $out/budgets.txt w]

proc budget_line {args} {
  puts $::budget_results [join $args]
}

# The latest (or earliest) arrival at a pin, and the tightest required time
# of the two transitions, each from the transition's own arrival and slack.
proc path_time {pin kind side} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach rf {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [$path arrival]
    if {abs($arrival) > 1e-6} {
      continue
    }
    if {$kind eq "arrival"} {
      lappend values $arrival
      continue
    }
    set slack [get_property $pin slack_${side}_$rf]
    if {$slack eq "" || abs($slack) > 1e9} {
      continue
    }
    lappend values [expr {$side eq "max" ? $arrival + [sta::time_ui_sta $slack] : $arrival - [sta::time_ui_sta $slack]}]
  }
  if {![llength $values]} {
    return ""
  }
  set worst [expr {$side eq "max" ? ($kind eq "arrival" ? "max" : "min") : ($kind eq "arrival" ? "min" : "max")}]
  return [sta::time_sta_ui [tcl::mathfunc::$worst {*}$values]]
}

# the partitions' means, as at_mean_arrival takes them (memories left out)
sta::worst_slack_cmd max
set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}]
if {![dict exists $latencies clk]} {
  error "clk reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies clk] {
  set instance [level_of [sta::get_full_name $pin]]
  dict for {corner time} $corners {
    dict lappend sums $instance $time
  }
}
set means {}
foreach instance [concat top $partitions] {
  if {![dict exists $sums $instance]} {
    error "no clocked register in $instance"
  }
  set times [dict get $sums $instance]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $instance [sta::time_sta_ui $mean]
  budget_line mean $instance [format %.1f [sta::time_sta_ui $mean]] [llength $times]
}

set clock [get_clocks clk]
budget_line period [format %.2f [get_property $clock period]]

# port bits
set listing [open $::env(FLAT_BUDGET_PINS)]
foreach line [split [read $listing] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set leaves [lassign $line instance port direction]
  set mean [dict get $means $instance]
  set figures {}
  foreach {kind side} {arrival max arrival min required max required min} {
    set values {}
    foreach name $leaves {
      set pin [get_pins -quiet $instance/$name]
      if {[llength $pin] != 1} {
        error "no single pin $instance/$name"
      }
      set value [path_time $pin $kind $side]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      lappend figures -
      continue
    }
    # the worst pin: latest arrival and earliest required for setup, the
    # reverse for hold
    set worst [expr {$side eq "max" ? ($kind eq "arrival" ? "max" : "min") : ($kind eq "arrival" ? "min" : "max")}]
    lappend figures [format %.1f [expr {[tcl::mathfunc::$worst {*}$values] - $mean}]]
  }
  budget_line port $instance $port $direction {*}$figures
}
close $listing

# scan_en, timed in the shift mode only
set scan_enable [get_ports -quiet scan_en]
if {$::env(FLAT_MODE) eq "shift"} {
  set vertex [lindex [[sta::get_port_pin $scan_enable] vertices] 0]
  foreach side {max min} {
    set path [sta::vertex_worst_slack_path $vertex $side]
    if {$path eq "NULL"} {
      error "scan_en has no $side path in the shift mode"
    }
    budget_line scan_en $side [format %.1f [sta::time_sta_ui [$path slack]]]
  }
  report_checks -from $scan_enable -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/scan_en_endpoints.txt
  report_checks -from $scan_enable -path_delay max -fields {slew cap fanout} -digits 1 > $out/scan_en_path.txt
}

budget_line complete 1
close $budget_results
