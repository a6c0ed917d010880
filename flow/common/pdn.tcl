source $::env(FLOW_COMMON)/stage.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps across the core and over the memories, pins on the top layer
set top $::env(SUPPLY_PIN_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the cut spacing rule, so the M6 to M7 vias get
# an explicit cut pitch.
if {$top eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# memories: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {0 0 0 0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
