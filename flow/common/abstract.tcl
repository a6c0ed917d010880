source $::env(FLOW_COMMON)/stage.tcl

# One corner per session, because with several loaded the fast view takes
# the slow clock-to-output. The drive at the pins is the top level's own.
set corner $::env(ABSTRACT_CORNER)
read_libraries $corner
read_db $build/final.odb
set abstract_view 1
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/abstract
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
