set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The memory sits on the site grid in x, so that the rows cut around it leave
# no slivers, and on a 2.16 um grid in y, which is the row grid and puts its
# M4 pins on the M4 tracks.
set pitch 2.16
set site 0.054

# The Doppler state stands on the north edge in R0, its pins facing west
# towards the correlator. The strip east of it holds the solver's output
# registers next to the broadcast and covariance pins.
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  error "expected one fakeram_256x128, found [llength $found]"
}
set state [lindex $found 0]
set width [expr {[[$state getMaster] getWidth] / double($dbu)}]
set height [expr {[[$state getMaster] getHeight] / double($dbu)}]
set x [expr {$core_left + $site * round(0.6 * $core_width / $site)}]
set y [expr {$pitch * floor(($core_top - $height) / $pitch)}]
if {$core_left + $core_width - $x - $width < 12} {
  error "east strip of [format %.1f [expr {$core_left + $core_width - $x - $width}]] um, 12 needed"
}
place_macro -macro_name [$state getName] -location [list $x $y] -orientation R0 -exact

# Pins face the top level's south band: pilot words from the intake in the
# west, broadcast and covariance towards the broadcast launch in the east,
# the clock, status and registers from the north, test and reset from the
# south. The keep-out stands west of the tracker's upper half, so the pilot
# pins take the lower half of the west edge, which the intake reaches under
# the keep-out.
proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set low $margin
set high_x [expr {$margin + $core_width}]
set high_y [expr {$margin + $core_height}]
set clock_x [expr {$margin + $site * round(0.3 * $core_width / $site)}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $clock_x $die_height] -pin_size {0.048 0.4}

set pilot_high [expr {$margin + 0.5 * $core_height}]
set_io_pin_constraint -region left:$low-$pilot_high -pin_names [pins_of {pil_*}]
set_io_pin_constraint -region right:$low-$high_y -pin_names [pins_of {bc_* cov_*}]
set_io_pin_constraint -region top:$low-[expr {$x - $::env(MACRO_HALO)}] -pin_names [pins_of {sts_* cfg_*}]
set_io_pin_constraint -region bottom:$low-$high_x -pin_names [pins_of {rst_n scan_en test_mode scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks
