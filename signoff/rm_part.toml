include = "signoff/rm_part.limits.toml"
design = "designs/rm_part.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rm_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rm_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rm_part_bist.sdc"]

# Boundary budgets, derived in the partition's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[files]
synth = "build/synth/rm_part/rm_part.v"
def = "build/pnr/rm_part/results/asap7/rm_part/base/6_final.def"
gds = "build/pnr/rm_part/results/asap7/rm_part/base/6_final.gds"
