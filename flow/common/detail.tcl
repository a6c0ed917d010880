source $::env(FLOW_COMMON)/stage.tcl
open_stage 6_repair {ss ff}

detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 7_detail
report_stage 7_detail
