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

file mkdir $build/abstract
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
# The supply pin layer carries only the grid's straps, which the LEF has as
# pins, so its blanket obstruction goes and the top level can route there
# between the straps.
if {$corner eq "ss"} {
  set lef $build/abstract/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set layer $::env(SUPPLY_PIN_LAYER)
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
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
    if {!$skip || !$in_obs} {
      lappend kept $line
    }
  }
  if {$removed != 1} {
    error "expected one obstruction on $layer in $lef, found $removed"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
