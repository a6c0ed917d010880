source $::env(FLOW_DIR)/views.tcl
open_top_stage 2_floorplan
source $::env(FLOORPLAN_BLOCKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh: M8 and M9 over the whole die, with M9 straps under the bump pads
# (VDD at the pads' x, VSS halfway between) and four more pairs between
# each two pads. Offsets count from the core's corner. Below them the top
# level's own rows get M5, M6 and M7 straps. pdngen leaves those out over
# the partitions, whose pins take the mesh directly.
# M8 and M9 are thin in the extraction rules and may be at most 2 um wide,
# so the mesh gets its width by pitch: with one M9 pair a pad pitch and M8
# pairs at 12.5 um, static drop reached 5% between the pads.
# The top level's rows take M5 pairs every 2.7 um, as the partitions do.
# The rails are 18 nm wide, and with M5 pairs every 10.8 um the rail
# between two via stacks set the worst drop of the level, at the dense
# buffers under the lower lanes (3.5% at sign-off).
lassign $bump_offset bump_x bump_y
set strap 1.6
set m9_offset [expr {$bump_x - $strap / 2 - $::env(CORE_MARGIN)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $strap -spacing [expr {3.125 - $strap}] -pitch 6.25 -offset 3.0
set m9_pitch [expr {$bump_pitch / 5}]
add_pdn_stripe -grid top -layer M9 -width $strap -spacing [expr {$m9_pitch / 2 - $strap}] -pitch $m9_pitch \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays need explicit cut pitches, or they break the cut
# spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes have their supply pins on M6: the M7 straps that cross them take
# them up to M8.
set lane_pins $::env(LANE_SUPPLY_LAYER)
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eq_lane -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers [list $lane_pins M7] -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# the tracker's supply pins are on M7, under the M8 straps
set tracker_pins $::env(TRACKER_SUPPLY_LAYER)
define_pdn_grid -name tracker -voltage_domains CORE -macro -cells eq_tracker -halo {0 0 0 0}
add_pdn_connect -grid tracker -layers [list $tracker_pins M8]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every bump pad must sit on an M9 strap of its own net
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach pad [set bumps_$net] {
    lassign $pad x y
    set found 0
    foreach s $straps {
      lassign $s x0 x1 y0 y1
      if {$x0 <= [micron $x] && [micron $x] <= $x1 && $y0 <= [micron [expr {$y - $pad_size / 2}]]
          && [micron [expr {$y + $pad_size / 2}]] <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "$net pad at ($x, $y) has no M9 strap of its net"
    }
  }
  puts "[llength [set bumps_$net]] $net pads on M9 straps of $net"
}

save_stage 3_pdn
