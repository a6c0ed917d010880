set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports

proc read_libraries {corners} {
  source $::platform/liberty_suppressions.tcl
  set lib_dir $::platform/lib/NLDM
  set names {ss SS ff FF tt TT}
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $names $corner]
    foreach vt $::env(ASAP7_USE_VT) {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
        if {[llength $files] != 1} {
          error "expected one $group $vt $process library, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }

    # the SRAMs have only a typical view, read into every corner
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $vt]
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_DIR)/func.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_dont_use $::env(STAGE_DONT_USE)
}

proc open_stage {input {corners ss}} {
  read_libraries $corners
  read_db $::build/$input.odb
  read_constraints
}

proc save_stage {name} {
  # cells added since the grid was built join the supplies here
  global_connect
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage {name} {
  set file $::build/reports/$name.txt
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file

  # cell count and threshold mix, taps aside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flavours {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set metrics [open $::build/reports/$name.metrics w]
  puts $metrics "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $metrics "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $metrics "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $metrics "cells $cells"
  puts $metrics "cell_area_um2 [format %.1f $area]"
  dict for {flavour count} $flavours {
    puts $metrics "cells_${flavour}vt $count"
  }
  puts $metrics "slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]"
  close $metrics
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  puts "[file tail $file]: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
