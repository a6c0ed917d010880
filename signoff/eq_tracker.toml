include = "signoff/eq_tracker.limits.toml"
design = "designs/eq_tracker.json"

[files]
synth = "build/eq_tracker/synth.v"
odb = "build/eq_tracker/final.odb"
gds = "build/eq_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["flow/eq_tracker/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eq_tracker/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# memories of the lanes, which the top level's bench runs beside the tracker
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# Port budgets: every port is registered next to its pin, and the top level
# takes 650 ps of the period from the mean clock arrival for its own register
# and wire, wherever the tracker stands in the south band. Shift mode keeps the same share of its 5 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# coverage points that no input reaches
[[coverage.exclude]]
module = "eq_trk_engine"
text = ["if (a_is_lag) begin", "assign a_address = a_is_lag ? lag_address[source_a[2:0]]"]
reason = "the solver program names a lag operand only as operand b (build_solver in model/tracker.py), and the program is a constant table, so operand a is never a lag"

[[coverage.exclude]]
module = "eq_trk_engine"
text = ["if (amount > 9'sd56) begin", "end else if (amount < -9'sd24) begin"]
reason = "the solver program's fixed store shifts are 0 to 51 and a variable shift (33 to 51) loses at most 55 leading zeros, so the amount stays within -22 to 51; a shift register not yet written since power-up is read only while its instruction waits on the scoreboard"
