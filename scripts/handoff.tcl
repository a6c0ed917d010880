# Run by scripts/handoff.py, one role a session, with the HANDOFF_* variables
# set. Every failure ends the session with an error.

set role $::env(HANDOFF_ROLE)
set out $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)

proc libraries {corner names} {
  foreach lib $names {
    if {![file exists $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty -corner $corner $lib
  }
}

proc corner_libraries {} {
  foreach corner $::env(HANDOFF_CORNERS) {
    set variable HANDOFF_LIBS_[string toupper $corner]
    libraries $corner $::env($variable)
  }
}

# midpoint of the early and late rising arrival at a pin, ps
proc arrival {pin} {
  set early_time [get_property $pin arrival_min_rise]
  set late_time [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_time] || ![string is double -strict $late_time]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early_time + $late_time) / 2.0}]
}

# A partition's register insertion from its view: the midpoint of the
# rising min and max clock tree paths, ps.
proc view_insertion {lib master} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib is not in ps"
  }
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib has no scalar ${side}_clock_tree_path for $master"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

switch $role {
  top_views {
    # The top level's timing model and abstract, one corner a session.
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    libraries $corner $::env(HANDOFF_LIBS)
    read_db $::env(HANDOFF_ODB)

    # The clock pin's drive is the chip's own tree, and write_timing_model
    # would count the constraint's driving cell into every arc, so that
    # cell is kept off clock ports while the constraints are read.
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {
      set objects [lindex $args end]
      set kept {}
      foreach port [get_ports -quiet $objects] {
        if {[get_full_name $port] ni {clk reg_clk}} {
          lappend kept $port
        }
      }
      if {[llength $kept]} {
        set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $kept
      }
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    rename set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name ${level}_$corner $out/lib/${level}_$corner.lib
    if {$corner eq "ss"} {
      write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
    }

    # Budget that the top level leaves each partition port, from the
    # partition's mean register clock arrival as its own constraints count
    # it: the top level's delay to an input, and from an output to the
    # capture register less the setup uncertainty, worst over the copies.
    set period [get_property [get_clocks clk] period]
    set setup_margin 30.0
    set hold_margin 10.0
    set budget [open $out/work/budget_$corner.txt w]
    foreach {master lib} $::env(HANDOFF_PARTITION_LIBS) {
      set insertion [view_insertion $lib $master]
      foreach cell [get_cells -filter "ref_name == $master" *] {
        set instance [get_full_name $cell]
        set mean [expr {[arrival [get_pins $instance/clk]] + $insertion}]
        foreach pin [get_pins -of_objects $cell] {
          set name [get_full_name $pin]
          set port [string range $name [string length $instance/] end]
          if {$port eq "clk"} {
            continue
          }
          set direction [get_property $pin direction]
          set late {}
          set early {}
          foreach edge {rise fall} {
            set late_time [get_property $pin arrival_max_$edge]
            set early_time [get_property $pin arrival_min_$edge]
            set late_slack [get_property $pin slack_max_$edge]
            set early_slack [get_property $pin slack_min_$edge]
            if {![string is double -strict $late_time] || ![string is double -strict $late_slack]
                || abs($late_slack) > 1e6} {
              continue
            }
            if {$direction eq "input"} {
              lappend late [expr {$late_time - $mean}]
              lappend early [expr {$early_time - $mean}]
            } else {
              lappend late [expr {$period + $mean - ($late_time + $late_slack) - $setup_margin}]
              if {[string is double -strict $early_slack] && abs($early_slack) < 1e6} {
                lappend early [expr {$mean + $hold_margin - ($early_time - $early_slack)}]
              }
            }
          }
          if {[llength $late] && [llength $early]} {
            puts $budget [format "%s %s %s %s %.1f %.1f" $master $instance $port $direction \
              [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
          }
        }
      }
    }
    close $budget
  }

  sdc {
    # a level's constraints as sign-off reads them, written out against its
    # final database and parasitics
    define_corners ss
    libraries ss $::env(HANDOFF_LIBS)
    read_db $::env(HANDOFF_ODB)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(HANDOFF_WRITE)
  }

  read_views {
    # Every abstract against its timing models: each LEF macro has a
    # Liberty cell of the same name at every corner, with the same signal
    # pins.
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    define_corners {*}$::env(HANDOFF_CORNERS)
    corner_libraries
    set checked 0
    foreach master $::env(HANDOFF_MACROS) {
      set found ""
      foreach lib [[ord::get_db] getLibs] {
        set candidate [$lib findMaster $master]
        if {$candidate ne "NULL"} {
          set found $candidate
        }
      }
      if {$found eq ""} {
        error "no LEF macro $master"
      }
      set lef_pins {}
      set supplies {}
      foreach term [$found getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          lappend supplies [$term getName]
        } else {
          lappend lef_pins [$term getName]
        }
      }
      foreach corner $::env(HANDOFF_CORNERS) {
        set cells [get_lib_cells -quiet ${master}_$corner/$master]
        if {[llength $cells] != 1} {
          error "no Liberty cell $master at $corner"
        }
        # the Liberty lists each bus beside its bits, and the supply pins
        set names [lmap pin [get_lib_pins -quiet ${master}_$corner/$master/*] {get_name $pin}]
        set buses {}
        foreach name $names {
          if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            dict set buses $bus 1
          }
        }
        set lib_pins {}
        foreach name $names {
          if {![dict exists $buses $name] && $name ni $supplies} {
            lappend lib_pins $name
          }
        }
        set lef_only [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
        set lib_only [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
        if {[llength $lef_only] || [llength $lib_only]} {
          error "$master at $corner: [llength $lef_only] pins only in the LEF ([lrange $lef_only 0 4]),\
            [llength $lib_only] only in the Liberty ([lrange $lib_only 0 4])"
        }
        incr checked
      }
      puts "handoff: $master, [llength $lef_pins] signal pins in the LEF and at [join $::env(HANDOFF_CORNERS) {, }]"
    }
    puts "handoff: views read, $checked macro and corner pairs agree"
  }

  read_timing {
    # A level's netlist linked on the LEFs, its parasitics at each corner and
    # one mode's constraints, then timed.
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    define_corners {*}$::env(HANDOFF_CORNERS)
    corner_libraries
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
    foreach corner $::env(HANDOFF_CORNERS) spef $::env(HANDOFF_SPEFS) {
      if {$spef ne ""} {
        read_spef -corner $corner $spef
      }
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set parasitics [expr {$::env(HANDOFF_SPEFS) eq "" ? "no parasitics" : "extracted"}]
    puts [format "handoff: %s %s at %s (%s), setup %.1f ps, hold %.1f ps" $level [file tail $::env(HANDOFF_SDC)] \
      [join $::env(HANDOFF_CORNERS) {, }] $parasitics [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {[llength [all_clocks]] == 0} {
      error "[file tail $::env(HANDOFF_SDC)] defines no clock"
    }
    if {$::env(HANDOFF_SPEFS) ne ""} {
      report_parasitic_annotation
    }
  }

  default {
    error "unknown role $role"
  }
}
puts "handoff: $role done"
