kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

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

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "cmda_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmdb_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rspa_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rspb_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wakea_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "wakeb_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "reg_req"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_we"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_wdata"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 10.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_entries_per_cycle"
min = 16.0

[[goal]]
figure = "bench_get_latency_cycles"
max = 12

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Strip outline at RTL freeze: 882 x 146.07 um
[[goal]]
figure = "die_area_um2"
max = 128900
