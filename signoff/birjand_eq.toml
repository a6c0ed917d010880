include = ["signoff/birjand_eq.limits.toml", "flow/birjand_eq/bumps.toml"]
design = "design.json"
patience = 4

# The partitions' views come from their abstract targets, the level's own
# files from its build folder. A run may point at other folders with -D.
[vars]
lane_views = "build/eq_lane/abstract"
tracker_views = "build/eq_tracker/abstract"
top = "build/birjand_eq"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/birjand_eq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/birjand_eq/shift.sdc"]

[routing]
top_supply_layer = "M9"

# Port budgets beyond the specification's: test ports in the functional
# mode, every port in the shift mode, and the drive and load at every pin.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# partitions, by their placed abstracts
[[macro]]
name = "eq_lane"
lef = "$lane_views/eq_lane.lef"
gds = "build/eq_lane/final.gds"
lib = { slow = "$lane_views/eq_lane_ss.lib", typical = "$lane_views/eq_lane_tt.lib", fast = "$lane_views/eq_lane_ff.lib" }

[[macro]]
name = "eq_tracker"
lef = "$tracker_views/eq_tracker.lef"
gds = "build/eq_tracker/final.gds"
lib = { slow = "$tracker_views/eq_tracker_ss.lib", typical = "$tracker_views/eq_tracker_tt.lib", fast = "$tracker_views/eq_tracker_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "the registers are 16 bits wide and the ID value has these upper bits at 0, so they read 0 from every register"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers are 16 bits wide, so the upper half of the write data is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top level's two chains are stitched after placement, and the partitions' chains pass through"

# crossings, as the top level's chapter lists them
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets at the pins, each reaching only its two-stage reset synchronizer and the core-up flag, which rst_n clears at once and which reaches only the output gates and the STATUS synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_config.u_sync_request.stage1"]
reason = "four-phase request level, held for at least one reg_clk period"

# synthesis names a synchronizer's second stage by the module's output
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.u_sync_request.sync_out"]
to = ["u_reg_port.u_sync_acknowledge.stage1", "u_reg_port.u_sync_request_seen.stage1"]
reason = "four-phase acknowledge and request echo, levels that change once per access"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_up.u_stage2"]
to = ["u_reg_port.u_sync_core_up.stage1"]
reason = "core-up flag for STATUS bit 0, a level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
gated_by = ["u_config.u_sync_request.sync_out"]
reason = "the holding registers load only in the idle state with the core side closed, so they are stable whenever the synchronized request enables a core access"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata"]
gated_by = ["u_reg_port.u_sync_acknowledge.stage2"]
reason = "read data loads when the access is performed, one edge before acknowledge rises, and holds until the next access, which needs acknowledge low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by case analysis in each mode, where it opens the clock gates and bypasses the reset synchronizers in both domains"

# coverage points that no input reaches
[[coverage.exclude]]
module = "eq_top_config"
text = ["default: core_rdata <= 16'd0;"]
reason = "the register port launches a core access only for addresses 2 to 6 (core_register in eq_top_reg_port), so the holding address has no other value when an access is performed"

[[coverage.exclude]]
module = "eq_trk_engine"
text = ["if (a_is_lag) begin", "assign a_address = a_is_lag ? lag_address[source_a[2:0]]"]
reason = "the solver program names a lag operand only as operand b (build_solver in model/tracker.py), and the program is a constant table, so operand a is never a lag"

[[coverage.exclude]]
module = "eq_trk_engine"
text = ["if (amount > 9'sd56) begin", "end else if (amount < -9'sd24) begin"]
reason = "the solver program's fixed store shifts are 0 to 51 and a variable shift (33 to 51) loses at most 55 leading zeros, so the amount stays within -22 to 51; a shift register not yet written since power-up is read only while its instruction waits on the scoreboard"
