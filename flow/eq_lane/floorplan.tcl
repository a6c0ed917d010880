set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site 0.054

# Memories sit on the site grid in x, so that the rows cut around them leave
# no slivers, and on a 2.16 um grid in y, which is the row grid and puts
# their M4 pins on the M4 tracks.
set pitch 2.16

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Memories stand in one row along the north edge, all in the R0 family so
# that the M5 straps cross their M4 supply pins. Their pins are on the west
# edge in R0 and on the east edge in MY, so the row pairs them back to back
# around three channels: pilot stores 0 and 1, pilot stores 2 and 3, and the
# exponent store facing the covariance store on the east edge. The two pilot
# channels are cut to what the pins of two memories need (534 signals on M3
# and M5 at 70% of the tracks left after the reserve and the M5 straps), and
# the width saved goes to the third channel, which holds the update engine
# beside the covariance store that it reads (runs/eq_lane_route2.rst).
set pilot [instances_of fakeram_256x128]
set exponent [instances_of fakeram7_256x32]
set covariance [instances_of fakeram7_64x256]
if {[llength $pilot] != 4 || [llength $exponent] != 1 || [llength $covariance] != 1} {
  error "expected 4 + 1 + 1 memories, found [llength $pilot] + [llength $exponent] + [llength $covariance]"
}

set row_order [list \
  [lindex $pilot 0] MY channel_pilot - \
  [lindex $pilot 1] R0 [lindex $pilot 2] MY channel_pilot - \
  [lindex $pilot 3] R0 [lindex $exponent 0] MY channel - \
  [lindex $covariance 0] R0]

set macro_width 0.0
foreach name [concat $pilot $exponent $covariance] {
  set master [[$block findInst $name] getMaster]
  set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
}
set pilot_channel 21.6
set channel [expr {$site * floor(($core_width - $macro_width - 2 * $pilot_channel) / $site)}]
if {$channel < 2 * $pilot_channel} {
  error "middle channel of [format %.1f $channel] um between the memories, [expr {2 * $pilot_channel}] needed"
}

# The first M1 and M3 track outside a memory's pin side must be either too
# close to its edge for a wire or far enough for a via. At 27 to 29 nm, as
# the site grid put every pilot store, a wire fits but a via's M2 end stands
# 13 to 15 nm from the memory, and the router left that spacing violation
# at one pilot store or another in every routed repair
# (runs/second_pass_partitions.rst). Each memory moves one site where that
# puts the track under half a pitch from its pin side.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
proc pin_side_track_gap {x width orient} {
  global dbu track_origin track_step
  set edge [expr {round(($orient eq "MY" ? $x + $width : $x) * $dbu) - $track_origin}]
  set offset [expr {$edge % $track_step}]
  if {$orient eq "MY"} {
    return [expr {($track_step - $offset) % $track_step}]
  }
  return $offset
}

set x $core_left
foreach {item orient} $row_order {
  if {$item eq "channel"} {
    set x [expr {$x + $channel}]
    continue
  }
  if {$item eq "channel_pilot"} {
    set x [expr {$x + $pilot_channel}]
    continue
  }
  set inst [$block findInst $item]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$pitch * floor(($core_top - $height) / $pitch)}]
  if {$item eq [lindex $covariance 0]} {
    set x [expr {$core_left + $site * floor(($core_width - $width) / $site)}]
  }
  if {[pin_side_track_gap $x $width $orient] >= $track_step / 2} {
    set x [expr {$item eq [lindex $covariance 0] ? $x - $site : $x + $site}]
  }
  set gap [pin_side_track_gap $x $width $orient]
  if {$gap >= $track_step / 2} {
    error "$item: first track [expr {$gap / double($dbu)}] um outside its pin side"
  }
  place_macro -macro_name $item -location [list $x $y] -orientation $orient -exact
  set x [expr {$core_left + $site * ceil(($x + $width - $core_left) / $site)}]
}

# Pins on the south edge, grouped by interface in the order the top level's
# buses arrive: pilot and data from the west, broadcast and covariance from
# the tracker, results towards the merge in the east. The clock pin is at the
# middle of the edge, where the top level's branch ends.
set edge_left $margin
set edge_right [expr {$margin + $core_width}]
set middle [expr {$die_width / 2}]

# The clock pin is one minimum M5 width wide. At twice that width, the
# branch's wire ending on it formed an M5 piece of an even multiple of the
# minimum width, which the deck rejects (M5.W.3). At one width it must sit
# on an M5 track: half a track off at the die's middle, the detailed router
# found no access to it (DRT-0255 on net clk).
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set pin_tracks [[ord::get_db_block] findTrackGrid $pin_layer]
set clock_x {}
foreach x [$pin_tracks getGridX] {
  if {$clock_x eq "" || abs($x - $middle * $dbu) < abs($clock_x - $middle * $dbu)} {
    set clock_x $x
  }
}
if {$clock_x eq ""} {
  error "no $::env(PIN_LAYER) track for the clock pin"
}
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list [expr {double($clock_x) / $dbu}] 0] -pin_size {0.024 0.4}

set west_groups {
  {rst_n lane_id* scan_en test_mode scan_in* scan_out*}
  {pil_*}
  {dat_*}
}
set east_groups {
  {bc_*}
  {cov_*}
  {sts_*}
  {res_*}
}

proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set group_regions {}
proc spread_groups {groups from to} {
  set total 0
  foreach group $groups {
    incr total [llength [pins_of $group]]
  }
  set x $from
  foreach group $groups {
    set names [pins_of $group]
    set span [expr {($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $span}]] \
      -pin_names $names
    lappend ::group_regions [list $names $x [expr {$x + $span}]]
    set x [expr {$x + $span}]
  }
}

spread_groups $west_groups $edge_left [expr {$middle - 1}]
spread_groups $east_groups [expr {$middle + 1}] $edge_right
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks

# place_pins packs each group at two tracks a pin at the end of its region
# nearest its logic: the data and broadcast pins stood on every second M5
# track over 18.5 um each, and a global route at a reserve of 0.45 found its
# overflow there (runs/eq_lane_route3.rst), while the covariance pins, at
# about five tracks a pin, had none. Each group is spread evenly over its
# whole region in the order that place_pins chose, on the M5 tracks.
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set spread 0
foreach region $group_regions {
  lassign $region names from to
  set placed {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [$box dx] [$box dy]]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $placed]
  set step [expr {($to - $from) / double($count)}]
  set last -1
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $placed $index] old_x name width height
    set x [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set track [expr {max($last + 1, round(double($x - $track_origin) / $track_step))}]
    set last $track
    set x [expr {$track_origin + $track * $track_step}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) \
      -location [list [expr {$x / double($dbu)}] [expr {$height / 2.0 / $dbu}]] \
      -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
    incr spread
  }
}
puts "spread $spread pins over their groups' regions"
