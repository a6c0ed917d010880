# Latest arrival of the clock's rising edge at a pin, ps. The tree holds
# buffers only, so every sink is clocked on that edge.
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc rise_summary {pins} {
  if {[llength $pins] == 0} {
    error "no pins to summarize"
  }
  set values {}
  foreach pin $pins {
    lappend values [rise_arrival $pin]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# A partition's insertion delay at a corner, from its timing view: the
# rising min and max clock tree paths, ps.
proc view_insertion {master corner} {
  set variable PARTITION_LIBS_[string toupper $corner]
  foreach lib $::env($variable) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "cell \\(\"$master\"\\)" $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "$lib is not in ps"
    }
    set found {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "$lib has no scalar ${side}_clock_tree_path"
      }
      dict set found $side $value
    }
    return $found
  }
  error "no view of $master in $variable"
}

# Mean insertion of a partition's flops at a corner, ps, from the clock
# report kept beside its view (clock.txt: the final stage's report for the
# routed views and the clock-tree stage's for the early ones). The last
# table counts.
proc view_flop_mean {master corner} {
  set variable PARTITION_LIBS_[string toupper $corner]
  foreach lib $::env($variable) {
    if {[file tail $lib] ne "${master}_${corner}.lib"} {
      continue
    }
    # the report that the view's stage wrote, kept beside the view; the
    # level's latest report can come from a later run than the view
    set path [file join [file dirname $lib] clock.txt]
    if {![file exists $path]} {
      error "no clock report $path for the view $lib"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set mean ""
    set column ""
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "class"} {
        set column [lsearch -exact $words ${corner}_mean]
        if {$column < 0 && $corner eq "ss"} {
          set column [lsearch -exact $words mean_ps]
        }
      } elseif {[lindex $words 0] eq "flops" && $column > 0} {
        set mean [lindex $words $column]
      }
    }
    if {![string is double -strict $mean]} {
      error "no mean flop insertion at $corner in $path"
    }
    return $mean
  }
  error "no view of $master in $variable"
}

# clk's sinks: partition clock pins by master, the rest top-level registers
# and clock gates
proc clock_sinks {} {
  set sinks {eq_lane {} eq_tracker {} flops {} gates {}}
  foreach pin [all_registers -clock_pins -clock clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $sinks $master]} {
      dict lappend sinks $master $pin
    } else {
      dict lappend sinks flops $pin
    }
  }
  foreach inst [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    dict lappend sinks gates [get_pins [get_full_name $inst]/CLK]
  }
  return $sinks
}
