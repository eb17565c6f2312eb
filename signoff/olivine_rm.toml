include = "signoff/olivine_rm.limits.toml"
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/olivine_rm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olivine_rm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/olivine_rm_bist.sdc"]

# Port budgets beside the specification's
[[timing.port]]
name = "cmd*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wake*"
modes = ["shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "rm_part"
lef = "build/pnr/rm_part/views/rm_part.lef"
gds = "build/pnr/rm_part/results/asap7/rm_part/base/6_final.gds"
lib = { slow = "build/pnr/rm_part/views/rm_part_slow.lib", fast = "build/pnr/rm_part/views/rm_part_fast.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "core and register port resets, outside pins, each taken through a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP asynchronously; TMS is held high while it is released, and in Test-Logic-Reset every TAP register loads its reset value again, so the edge that sees the release does not matter"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.request_held"]
gated_by = ["u_ctrl.reset_line"]
reason = "register port request, reg_clk to clk; the synchronizer is cleared by the delayed core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg.write_held", "u_reg.address_held", "u_reg.wdata_held"]
reason = "access fields, held stable while the request is up; clk captures them only when the synchronized request is accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.acking"]
gated_by = ["u_reg.u_reg_reset.stage2"]
reason = "register port acknowledge, clk to reg_clk; the synchronizer is cleared by the synchronized register port reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg.u_rdata.q"]
reason = "read data, held in clk while the acknowledge is up; reg_clk loads it as the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.select_mbist"]
reason = "MBIST instruction level, tck to clk"

[[crossing]]
scheme = "static"
from = ["u_tap.select_scan"]
reason = "test mode, set by the SCAN instruction before a scan test and held until it ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.done_flag", "u_ctrl.fail_seen", "u_wait.u_test.fail_flag"]
reason = "BIST done and fail, clk to tck, each through its own two-flop synchronizer; fail is final at least 32 cycles before done rises"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[files]
synth = "build/synth/olivine_rm/olivine_rm.v"
def = "build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.def"
gds = "build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.gds"
