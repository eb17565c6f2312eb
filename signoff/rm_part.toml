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

# Coverage
[[coverage.exclude]]
module = "rm_entry_banks"
text = ["assign pick[l] = second ?"]
reason = "At 8 lanes no command takes a second beat, so second is always 0 and the lane select of a second beat is never chosen. The 4-lane regression runs it."

[[coverage.exclude]]
module = "rm_get_select"
text = ["wire [3:0] entry = second ?"]
reason = "At 8 lanes no command takes a second beat, so second is always 0 and the entry of a second beat is never chosen. The 4-lane regression runs it."

[[coverage.exclude]]
module = "rm_part"
text = ["if (!pupd_second) begin"]
reason = "At 8 lanes no command takes a second beat, so pupd_second is always 0 and the branch that keeps the outcome of the first beat is never taken. The 4-lane regression runs it."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, so that a chain can run on into the next partition on a later clock arrival"

[[allow]]
what = "unread_input"
names = ["req_second"]
reason = "marks the second beat of a command, which exists only when LANES is under 8; at LANES = 8 every command is one beat"

[files]
synth = "build/synth/rm_part/rm_part.v"
def = "build/pnr/rm_part/results/asap7/rm_part/base/6_final.def"
gds = "build/pnr/rm_part/results/asap7/rm_part/base/6_final.gds"
