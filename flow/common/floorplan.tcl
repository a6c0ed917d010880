source $::env(FLOW_COMMON)/stage.tcl

read_libraries ss
read_lefs
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area to place, every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core from the utilization and aspect ratio, on a grid of two rows and
# eight sites, so the rails come out the same on every side
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row $::env(ROW_HEIGHT)
set column 0.432
set core_width [expr {$column * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $column)}]
set core_height [expr {2 * $row * round($core_area / $core_width / (2 * $row))}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
read_constraints

set file [open $build/reports/floorplan_size.txt w]
puts $file "flops $flops"
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "utilization $utilization"
puts $file "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $file "die_um [format %.3f $die_width] [format %.3f $die_height]"
close $file
puts "core [format %.2f $core_width] x [format %.2f $core_height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros"

# memories and pins of the level
source $::env(FLOW_DIR)/floorplan.tcl

# Halos around the memories are placement blockages too, since the global
# placer does not read the cut rows.
set halo $::env(MACRO_HALO)
set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max([lindex $core_box 0], [$box xMin] / double($dbu) - $halo)}] \
      [expr {max([lindex $core_box 1], [$box yMin] / double($dbu) - $halo)}] \
      [expr {min([lindex $core_box 2], [$box xMax] / double($dbu) + $halo)}] \
      [expr {min([lindex $core_box 3], [$box yMax] / double($dbu) + $halo)}]]
  }
}

# taps, with rows cut around the memories
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage 2_floorplan
