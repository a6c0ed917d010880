kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram_256x128 = 3.0
