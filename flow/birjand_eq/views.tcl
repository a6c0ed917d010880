source $::env(FLOW_COMMON)/stage.tcl

# The partitions' timing views are written one corner a session, so each
# corner reads its own file.
proc read_partition_libraries {corners} {
  foreach corner $corners {
    set variable PARTITION_LIBS_[string toupper $corner]
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
    foreach lib $::env($variable) {
      if {![file exists $lib]} {
        error "no partition view $lib"
      }
      read_liberty -corner $corner $lib
    }
  }
}

proc open_top_stage {input {corners ss}} {
  read_libraries $corners
  read_partition_libraries $corners
  read_db $::build/$input.odb
  read_constraints
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The band under the tracker has no rows, and the detailed placer moves a
# cell only a short way, so cells that repair puts there are first moved to
# the band's end nearer them.
proc legalize {} {
  set block [ord::get_db_block]
  set halo [micron $::env(PARTITION_HALO)]
  set moved 0
  foreach tracker [instances_of eq_tracker] {
    set box [$tracker getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMin] || [$cell xMax] <= [$box xMin] - $halo || [$cell xMin] >= [$box xMax] + $halo} {
        continue
      }
      if {([$cell xMin] + [$cell xMax]) / 2 < $middle} {
        set x [expr {[$box xMin] - $halo - [$cell getDX]}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      $inst setLocation $x [$cell yMin]
      incr moved
    }
  }
  puts "legalize: $moved cells moved out of the band under the tracker"
  detailed_placement
}
