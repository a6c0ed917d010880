source $::env(FLOW_COMMON)/stage.tcl

# One corner per session, because with several loaded the fast view takes
# the slow clock-to-output. The drive at the pins is the top level's own.
# The views come from the final database and its extracted parasitics; an
# earlier routed stage (ABSTRACT_SOURCE) gives estimates from its routes.
set corner $::env(ABSTRACT_CORNER)
set source final
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
}
read_libraries $corner
read_db $build/$source.odb
set abstract_view 1
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

set folder $build/abstract
if {$source ne "final"} {
  set folder $build/abstract_$source
}
file mkdir $folder
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
# The supply pin layer carries only the grid's straps, which the LEF has as
# pins, so its blanket obstruction goes and the top level can route there
# between the straps.
proc clip {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

if {$corner eq "ss"} {
  set lef $folder/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set layer $::env(SUPPLY_PIN_LAYER)
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set die_x [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set die_y [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set clipped 0
  set kept {}
  set in_obs 0
  set skip 0
  set removed 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set skip [expr {$name eq $layer}]
      incr removed $skip
    }
    # The clock pin stands 0.2 um out of the die, so the obstructions that
    # write_abstract_lef draws over the bounding box reach past the edge and
    # cover every edge pin on its layer: the top level's router then finds
    # no access to them (DRT-0073). They are clipped to the die.
    if {$in_obs && !$skip && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
      set line [format "%s%s %s %s %s ;" $lead [clip $x0 0 $die_x] [clip $y0 0 $die_y] \
        [clip $x1 0 $die_x] [clip $y1 0 $die_y]]
      incr clipped
    }
    if {!$skip || !$in_obs} {
      lappend kept $line
    }
  }
  if {$clipped == 0} {
    error "no obstruction rectangle found to clip in $lef"
  }
  if {$removed != 1} {
    error "expected one obstruction on $layer in $lef, found $removed"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
