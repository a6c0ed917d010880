source $::env(FLOW_DIR)/views.tcl

read_libraries ss
read_partition_libraries ss
read_lefs
foreach lef $::env(PARTITION_LEFS) {
  if {![file exists $lef]} {
    error "no partition abstract $lef"
  }
  read_lef $lef
}
read_verilog $build/synth.v
link_design $design

# die from the sequence-pair packing
source $::env(FLOORPLAN_BLOCKS)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions, all in R0, each lane in the slot of its instance's number
set lanes [instances_of eq_lane]
set trackers [instances_of eq_tracker]
if {[llength $lanes] != 4 || [llength $trackers] != 1} {
  error "expected 4 lanes and 1 tracker, found [llength $lanes] and [llength $trackers]"
}
foreach inst $lanes {
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "lane [$inst getName] has no number"
  }
  lassign [dict get $block_boxes lane$number] x0 y0 x1 y1
  place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation R0 -exact
}
set tracker [lindex $trackers 0]
lassign [dict get $block_boxes tracker] x0 y0 x1 y1
place_macro -macro_name [$tracker getName] -location [list $x0 $y0] -orientation R0 -exact

foreach inst [concat $lanes $trackers] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  lassign [dict get $block_boxes [expr {$name eq "eq_tracker" ? "tracker" : "lane[regexp -inline {\d+$} [$inst getName]]"}]] x0 y0 x1 y1
  if {abs([$box xMax] - [micron $x1]) > 1 || abs([$box yMax] - [micron $y1]) > 1} {
    error "[$inst getName] is [expr {([$box xMax] - [$box xMin]) / double($dbu)}] um wide, the packing took [expr {$x1 - $x0}]: pack again"
  }
  $inst setPlacementStatus FIRM
}

# The lanes' routing view has no obstruction on LANE_OBSTRUCTION_LAYER
# (config.mk), so each lane gets one of the top level's above its pins.
set lane_layer [[ord::get_db_tech] findLayer $::env(LANE_OBSTRUCTION_LAYER)]
foreach inst $lanes {
  set pin_top 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $lane_layer} {
          set pin_top [expr {max($pin_top, [$box yMax])}]
        }
      }
    }
  }
  if {$pin_top == 0 || $pin_top > [micron 1]} {
    error "[$inst getName]: signal pins on $::env(LANE_OBSTRUCTION_LAYER) reach [expr {$pin_top / double($dbu)}] um into the lane"
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $lane_layer [$box xMin] [expr {[$box yMin] + $pin_top}] [$box xMax] [$box yMax]
}

# Keep-out for the thermal sensor and process monitor: no cells and no
# wiring on M1 to M7.
lassign $keep_out x0 y0 x1 y1
create_blockage -region [list $x0 $y0 $x1 $y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [micron $x0] [micron $y0] [micron $x1] [micron $y1]
}

# Rows stop at the partitions' halo and at the keep-out. tapcell cuts them
# around the partitions only, so the keep-out's rows are cut here first.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$origin_x + $pitch * int(ceil(double($x1 - $origin_x) / $pitch))}]
    set east_sites [expr {($end_x - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
lassign [list [micron $x0] [micron $y0] [micron $x1] [micron $y1]] keep_x0 keep_y0 keep_x1 keep_y1
cut_rows $keep_x0 $keep_y0 $keep_x1 $keep_y1

# The band under the tracker holds no cells. Global routing sees the tracker
# as blocked up to M7, so a net from a cell there to the north had no legal
# route, and wire buffers that repair put there crossed the tracker on M3
# (run birjand_eq_route4). Its rows go, and a blockage keeps the placer out.
lassign [dict get $block_boxes tracker] tracker_x0 tracker_y0 tracker_x1 tracker_y1
set halo $::env(PARTITION_HALO)
cut_rows [micron [expr {$tracker_x0 - $halo}]] 0 [micron [expr {$tracker_x1 + $halo}]] [micron $tracker_y0]
create_blockage -region [list [expr {$tracker_x0 - $halo}] $margin [expr {$tracker_x1 + $halo}] $tracker_y0]

# Clock reservation: rows along the trunk's path (the row channel from the
# west edge to the root, then down the channel between the lower lanes) and
# a box at the root. The blockages are soft, so the global placer leaves
# them empty while taps and, later, the trunk buffers may stand there.
set strip 2.16
lassign $clock_root root_x root_y
set trunk_y [expr {$strip * floor($clock_pin_y / $strip)}]
set trunk_x [expr {$root_x - $strip / 2}]
create_blockage -soft -region [list $margin $trunk_y [expr {$trunk_x + $strip}] [expr {$trunk_y + $strip}]]
create_blockage -soft -region [list $trunk_x $root_y [expr {$trunk_x + $strip}] $trunk_y]
set root_size 8.64
create_blockage -soft -region [list [expr {$root_x - $root_size / 2}] [expr {$root_y - $root_size / 2}] \
  [expr {$root_x + $root_size / 2}] [expr {$root_y + $root_size / 2}]]

# pins
proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# The clock enters at the row channel, level with the trunk.
place_pin -pin_name clk -layer $::env(PIN_LAYER_HORIZONTAL) \
  -location [list 0 [expr {$trunk_y + $strip / 2}]] -pin_size {0.4 0.048}

# Pilot and data pins take the west edge of the south band beside the
# intake and fetch regions, pilot words lowest, then the core reset. The
# regions stand at the band's top, towards the lanes' pins, and their span
# is too short for the pins at two tracks each, so the pins reach 30 um
# below them.
set band_high [expr {[lindex [dict get $block_boxes lane0] 1] - 6}]
set band_low [expr {max(6.0, min([lindex [dict get $logic_regions intake] 1], [lindex [dict get $logic_regions fetch] 1]) - 30)}]
set pilot [pins_of {pilot_*}]
set data [pins_of {data_*}]
set split [expr {$band_low + ($band_high - $band_low) * [llength $pilot] / double([llength $pilot] + [llength $data] + 1)}]
set_io_pin_constraint -region left:[format %.3f $band_low]-[format %.3f $split] -pin_names $pilot
set_io_pin_constraint -region left:[format %.3f $split]-[format %.3f $band_high] -pin_names [concat $data rst_n]

# demapper pins on the east edge beside the merge region
set merge_low [lindex [dict get $logic_regions merge] 1]
set_io_pin_constraint -region right:[format %.3f $merge_low]-[format %.3f $band_high] -pin_names [pins_of {dmp_*}]

# Register port and test pins on the north edge, centred on the channel
# between the upper lanes, which leads down to the band.
set north_centre [expr {([lindex [dict get $block_boxes lane2] 2] + [lindex [dict get $block_boxes lane3] 0]) / 2}]
set north [pins_of {reg_* scan_en test_mode scan_in* scan_out*}]
set half_span [expr {max(40.0, 0.8 * [llength $north] / 2)}]
set_io_pin_constraint -region top:[format %.3f [expr {$north_centre - $half_span}]]-[format %.3f [expr {$north_centre + $half_span}]] \
  -pin_names $north
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks

# taps, with rows cut around the partitions
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(PARTITION_HALO) \
  -halo_width_y $::env(PARTITION_HALO)

# nothing may stand in the keep-out
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMin] < $keep_x1 && $keep_x0 < [$box xMax]
      && [$box yMin] < $keep_y1 && $keep_y0 < [$box yMax]} {
    error "[$inst getName] stands in the keep-out"
  }
}

set file [open $build/reports/floorplan_size.txt w]
puts $file "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $file "keep_out_um $keep_out"
foreach inst [concat $lanes $trackers] {
  set box [$inst getBBox]
  puts $file "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
close $file

save_stage 2_floorplan
