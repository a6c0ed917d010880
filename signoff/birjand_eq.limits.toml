kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "data_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "dmp_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_a*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_w*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_group_symbol_cycles"
max = 104

[[goal]]
figure = "slot_cycles"
value = "bench_first_result_cycles + 2309 * bench_group_symbol_cycles + 13 * bench_symbol_change_cycles"
max = 245760

[[goal]]
figure = "die_area_um2"
max = 200000
