# Bank partition limits from the specification
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 52% placed utilization
[[goal]]
figure = "die_area_um2"
max = 17057
