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
