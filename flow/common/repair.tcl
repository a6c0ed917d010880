source $::env(FLOW_COMMON)/stage.tcl
open_stage 5_place
estimate_parasitics -placement

# every port switches through a buffer next to its pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

save_stage 6_repair
report_stage 6_repair
