include = "signoff/eq_lane.limits.toml"
design = "designs/eq_lane.json"

[files]
synth = "build/eq_lane/synth.v"
odb = "build/eq_lane/final.odb"
gds = "build/eq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/eq_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eq_lane/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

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
# and wire, in any of the four lane positions. Shift mode keeps the same share of its 5 ns period.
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

# pilot-word fields that only the top level's intake reads
[[allow]]
what = "unread_input"
names = ["pil_data[143]", "pil_data[131]", "pil_data[132]", "pil_data[133]", "pil_data[134]", "pil_data[135]", "pil_data[136]", "pil_data[137]", "pil_data[138]", "pil_data[139]", "pil_data[140]"]
reason = "the intake sends a lane only estimate words, in group order, so the lane needs neither the word's kind nor its group index"
