# Global route's resources for one lane's abstract in an empty die, with an
# optional obstruction of the top level on M5 over it. Run as
#   LANE_LEF=FILE [TOP_M5=1] openroad -no_init -exit runs/top_hub/m6_capacity.tcl
# and read the table of GRT-0053.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(LANE_LEF)
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
$block setDefUnits 1000
odb::Rect die 0 0 230000 150000
$block setDieArea die

set lane [odb::dbInst_create $block [$db findMaster eq_lane] u_lane]
$lane setLocation 5616 5616
$lane setPlacementStatus FIRM
foreach bit {0 1} {
  set net [odb::dbNet_create $block net$bit]
  [$lane findITerm "pil_data\[$bit\]"] connect $net
  [$lane findITerm "res_data\[$bit\]"] connect $net
}
if {[info exists ::env(TOP_M5)]} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] 5616 5716 222048 142776
}

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
global_route -verbose
