kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }

# Outline for 53 % utilization at RTL freeze: 2,559 um2 of standard cells
# over 0.53, plus 6,180 um2 of macros, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 11300
