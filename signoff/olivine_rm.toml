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
lib = { slow = "build/pnr/rm_part/views/rm_part_slow.lib", typical = "build/pnr/rm_part/views/rm_part_typical.lib", fast = "build/pnr/rm_part/views/rm_part_fast.lib" }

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
scheme = "synchroniser"
from = ["u_ctrl.done_flag", "u_ctrl.fail_seen", "u_wait.u_test.fail_flag"]
reason = "BIST done and fail, clk to tck, each through its own two-flop synchronizer; fail is final at least 32 cycles before done rises"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Benches
# The second random seed and the tests of the BIST status and of the TAP's
# instruction update run as an extra bench, since the design's list holds at
# most 12 runs.
[[extra_bench]]
top = "olivine_rm_tb"
files = ["model/rm_ref.sv", "tb/rm_env.sv", "tb/olivine_rm_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=mbist_status", "+test=tap_update"]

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
reason = "lockup latch where a scan chain passes from the register port's reg_clk flops to clk flops"

[[allow]]
what = "constant_output"
names = ["wakea_thread[7]", "wakeb_thread[7]"]
reason = "each wake-up port serves one cluster half, so bit 7 of its thread ID is 0 on port A and 1 on port B"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at addresses that are multiples of 4, so the two low address bits select nothing"

[files]
synth = "build/synth/olivine_rm/olivine_rm.v"
def = "build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.def"
gds = "build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.gds"

# Supply: bumps on a 50 um grid, VDD and VSS alternating, each fed along its
# M9 straps under a 16 um pad, written by make bumps (scripts/bumps.py)
[power]
sources.VDD = [
  ["M9", 15.540, 15.035], ["M9", 15.540, 19.035], ["M9", 15.540, 23.035], ["M9", 15.540, 27.035],
  ["M9", 15.540, 31.035], ["M9", 9.540, 15.035], ["M9", 9.540, 19.035], ["M9", 9.540, 23.035],
  ["M9", 9.540, 27.035], ["M9", 9.540, 31.035], ["M9", 3.540, 15.035], ["M9", 3.540, 19.035],
  ["M9", 3.540, 23.035], ["M9", 3.540, 27.035], ["M9", 3.540, 31.035], ["M9", 117.540, 15.035],
  ["M9", 117.540, 19.035], ["M9", 117.540, 23.035], ["M9", 117.540, 27.035], ["M9", 117.540, 31.035],
  ["M9", 111.540, 15.035], ["M9", 111.540, 19.035], ["M9", 111.540, 23.035], ["M9", 111.540, 27.035],
  ["M9", 111.540, 31.035], ["M9", 105.540, 15.035], ["M9", 105.540, 19.035], ["M9", 105.540, 23.035],
  ["M9", 105.540, 27.035], ["M9", 105.540, 31.035], ["M9", 213.540, 15.035], ["M9", 213.540, 19.035],
  ["M9", 213.540, 23.035], ["M9", 213.540, 27.035], ["M9", 213.540, 31.035], ["M9", 207.540, 15.035],
  ["M9", 207.540, 19.035], ["M9", 207.540, 23.035], ["M9", 207.540, 27.035], ["M9", 207.540, 31.035],
  ["M9", 315.540, 15.035], ["M9", 315.540, 19.035], ["M9", 315.540, 23.035], ["M9", 315.540, 27.035],
  ["M9", 315.540, 31.035], ["M9", 309.540, 15.035], ["M9", 309.540, 19.035], ["M9", 309.540, 23.035],
  ["M9", 309.540, 27.035], ["M9", 309.540, 31.035], ["M9", 303.540, 15.035], ["M9", 303.540, 19.035],
  ["M9", 303.540, 23.035], ["M9", 303.540, 27.035], ["M9", 303.540, 31.035], ["M9", 417.540, 15.035],
  ["M9", 417.540, 19.035], ["M9", 417.540, 23.035], ["M9", 417.540, 27.035], ["M9", 417.540, 31.035],
  ["M9", 411.540, 15.035], ["M9", 411.540, 19.035], ["M9", 411.540, 23.035], ["M9", 411.540, 27.035],
  ["M9", 411.540, 31.035], ["M9", 405.540, 15.035], ["M9", 405.540, 19.035], ["M9", 405.540, 23.035],
  ["M9", 405.540, 27.035], ["M9", 405.540, 31.035], ["M9", 513.540, 15.035], ["M9", 513.540, 19.035],
  ["M9", 513.540, 23.035], ["M9", 513.540, 27.035], ["M9", 513.540, 31.035], ["M9", 507.540, 15.035],
  ["M9", 507.540, 19.035], ["M9", 507.540, 23.035], ["M9", 507.540, 27.035], ["M9", 507.540, 31.035],
  ["M9", 615.540, 15.035], ["M9", 615.540, 19.035], ["M9", 615.540, 23.035], ["M9", 615.540, 27.035],
  ["M9", 615.540, 31.035], ["M9", 609.540, 15.035], ["M9", 609.540, 19.035], ["M9", 609.540, 23.035],
  ["M9", 609.540, 27.035], ["M9", 609.540, 31.035], ["M9", 603.540, 15.035], ["M9", 603.540, 19.035],
  ["M9", 603.540, 23.035], ["M9", 603.540, 27.035], ["M9", 603.540, 31.035], ["M9", 717.540, 15.035],
  ["M9", 717.540, 19.035], ["M9", 717.540, 23.035], ["M9", 717.540, 27.035], ["M9", 717.540, 31.035],
  ["M9", 711.540, 15.035], ["M9", 711.540, 19.035], ["M9", 711.540, 23.035], ["M9", 711.540, 27.035],
  ["M9", 711.540, 31.035], ["M9", 705.540, 15.035], ["M9", 705.540, 19.035], ["M9", 705.540, 23.035],
  ["M9", 705.540, 27.035], ["M9", 705.540, 31.035], ["M9", 813.540, 15.035], ["M9", 813.540, 19.035],
  ["M9", 813.540, 23.035], ["M9", 813.540, 27.035], ["M9", 813.540, 31.035], ["M9", 807.540, 15.035],
  ["M9", 807.540, 19.035], ["M9", 807.540, 23.035], ["M9", 807.540, 27.035], ["M9", 807.540, 31.035],
  ["M9", 63.540, 65.035], ["M9", 63.540, 69.035], ["M9", 63.540, 73.035], ["M9", 63.540, 77.035],
  ["M9", 63.540, 81.035], ["M9", 57.540, 65.035], ["M9", 57.540, 69.035], ["M9", 57.540, 73.035],
  ["M9", 57.540, 77.035], ["M9", 57.540, 81.035], ["M9", 165.540, 65.035], ["M9", 165.540, 69.035],
  ["M9", 165.540, 73.035], ["M9", 165.540, 77.035], ["M9", 165.540, 81.035], ["M9", 159.540, 65.035],
  ["M9", 159.540, 69.035], ["M9", 159.540, 73.035], ["M9", 159.540, 77.035], ["M9", 159.540, 81.035],
  ["M9", 153.540, 65.035], ["M9", 153.540, 69.035], ["M9", 153.540, 73.035], ["M9", 153.540, 77.035],
  ["M9", 153.540, 81.035], ["M9", 267.540, 65.035], ["M9", 267.540, 69.035], ["M9", 267.540, 73.035],
  ["M9", 267.540, 77.035], ["M9", 267.540, 81.035], ["M9", 261.540, 65.035], ["M9", 261.540, 69.035],
  ["M9", 261.540, 73.035], ["M9", 261.540, 77.035], ["M9", 261.540, 81.035], ["M9", 255.540, 65.035],
  ["M9", 255.540, 69.035], ["M9", 255.540, 73.035], ["M9", 255.540, 77.035], ["M9", 255.540, 81.035],
  ["M9", 363.540, 65.035], ["M9", 363.540, 69.035], ["M9", 363.540, 73.035], ["M9", 363.540, 77.035],
  ["M9", 363.540, 81.035], ["M9", 357.540, 65.035], ["M9", 357.540, 69.035], ["M9", 357.540, 73.035],
  ["M9", 357.540, 77.035], ["M9", 357.540, 81.035], ["M9", 465.540, 65.035], ["M9", 465.540, 69.035],
  ["M9", 465.540, 73.035], ["M9", 465.540, 77.035], ["M9", 465.540, 81.035], ["M9", 459.540, 65.035],
  ["M9", 459.540, 69.035], ["M9", 459.540, 73.035], ["M9", 459.540, 77.035], ["M9", 459.540, 81.035],
  ["M9", 453.540, 65.035], ["M9", 453.540, 69.035], ["M9", 453.540, 73.035], ["M9", 453.540, 77.035],
  ["M9", 453.540, 81.035], ["M9", 567.540, 65.035], ["M9", 567.540, 69.035], ["M9", 567.540, 73.035],
  ["M9", 567.540, 77.035], ["M9", 567.540, 81.035], ["M9", 561.540, 65.035], ["M9", 561.540, 69.035],
  ["M9", 561.540, 73.035], ["M9", 561.540, 77.035], ["M9", 561.540, 81.035], ["M9", 555.540, 65.035],
  ["M9", 555.540, 69.035], ["M9", 555.540, 73.035], ["M9", 555.540, 77.035], ["M9", 555.540, 81.035],
  ["M9", 663.540, 65.035], ["M9", 663.540, 69.035], ["M9", 663.540, 73.035], ["M9", 663.540, 77.035],
  ["M9", 663.540, 81.035], ["M9", 657.540, 65.035], ["M9", 657.540, 69.035], ["M9", 657.540, 73.035],
  ["M9", 657.540, 77.035], ["M9", 657.540, 81.035], ["M9", 765.540, 65.035], ["M9", 765.540, 69.035],
  ["M9", 765.540, 73.035], ["M9", 765.540, 77.035], ["M9", 765.540, 81.035], ["M9", 759.540, 65.035],
  ["M9", 759.540, 69.035], ["M9", 759.540, 73.035], ["M9", 759.540, 77.035], ["M9", 759.540, 81.035],
  ["M9", 753.540, 65.035], ["M9", 753.540, 69.035], ["M9", 753.540, 73.035], ["M9", 753.540, 77.035],
  ["M9", 753.540, 81.035], ["M9", 15.540, 115.035], ["M9", 15.540, 119.035], ["M9", 15.540, 123.035],
  ["M9", 15.540, 127.035], ["M9", 15.540, 131.035], ["M9", 9.540, 115.035], ["M9", 9.540, 119.035],
  ["M9", 9.540, 123.035], ["M9", 9.540, 127.035], ["M9", 9.540, 131.035], ["M9", 3.540, 115.035],
  ["M9", 3.540, 119.035], ["M9", 3.540, 123.035], ["M9", 3.540, 127.035], ["M9", 3.540, 131.035],
  ["M9", 117.540, 115.035], ["M9", 117.540, 119.035], ["M9", 117.540, 123.035], ["M9", 117.540, 127.035],
  ["M9", 117.540, 131.035], ["M9", 111.540, 115.035], ["M9", 111.540, 119.035], ["M9", 111.540, 123.035],
  ["M9", 111.540, 127.035], ["M9", 111.540, 131.035], ["M9", 105.540, 115.035], ["M9", 105.540, 119.035],
  ["M9", 105.540, 123.035], ["M9", 105.540, 127.035], ["M9", 105.540, 131.035], ["M9", 213.540, 115.035],
  ["M9", 213.540, 119.035], ["M9", 213.540, 123.035], ["M9", 213.540, 127.035], ["M9", 213.540, 131.035],
  ["M9", 207.540, 115.035], ["M9", 207.540, 119.035], ["M9", 207.540, 123.035], ["M9", 207.540, 127.035],
  ["M9", 207.540, 131.035], ["M9", 315.540, 115.035], ["M9", 315.540, 119.035], ["M9", 315.540, 123.035],
  ["M9", 315.540, 127.035], ["M9", 315.540, 131.035], ["M9", 309.540, 115.035], ["M9", 309.540, 119.035],
  ["M9", 309.540, 123.035], ["M9", 309.540, 127.035], ["M9", 309.540, 131.035], ["M9", 303.540, 115.035],
  ["M9", 303.540, 119.035], ["M9", 303.540, 123.035], ["M9", 303.540, 127.035], ["M9", 303.540, 131.035],
  ["M9", 417.540, 115.035], ["M9", 417.540, 119.035], ["M9", 417.540, 123.035], ["M9", 417.540, 127.035],
  ["M9", 417.540, 131.035], ["M9", 411.540, 115.035], ["M9", 411.540, 119.035], ["M9", 411.540, 123.035],
  ["M9", 411.540, 127.035], ["M9", 411.540, 131.035], ["M9", 405.540, 115.035], ["M9", 405.540, 119.035],
  ["M9", 405.540, 123.035], ["M9", 405.540, 127.035], ["M9", 405.540, 131.035], ["M9", 513.540, 115.035],
  ["M9", 513.540, 119.035], ["M9", 513.540, 123.035], ["M9", 513.540, 127.035], ["M9", 513.540, 131.035],
  ["M9", 507.540, 115.035], ["M9", 507.540, 119.035], ["M9", 507.540, 123.035], ["M9", 507.540, 127.035],
  ["M9", 507.540, 131.035], ["M9", 615.540, 115.035], ["M9", 615.540, 119.035], ["M9", 615.540, 123.035],
  ["M9", 615.540, 127.035], ["M9", 615.540, 131.035], ["M9", 609.540, 115.035], ["M9", 609.540, 119.035],
  ["M9", 609.540, 123.035], ["M9", 609.540, 127.035], ["M9", 609.540, 131.035], ["M9", 603.540, 115.035],
  ["M9", 603.540, 119.035], ["M9", 603.540, 123.035], ["M9", 603.540, 127.035], ["M9", 603.540, 131.035],
  ["M9", 717.540, 115.035], ["M9", 717.540, 119.035], ["M9", 717.540, 123.035], ["M9", 717.540, 127.035],
  ["M9", 717.540, 131.035], ["M9", 711.540, 115.035], ["M9", 711.540, 119.035], ["M9", 711.540, 123.035],
  ["M9", 711.540, 127.035], ["M9", 711.540, 131.035], ["M9", 705.540, 115.035], ["M9", 705.540, 119.035],
  ["M9", 705.540, 123.035], ["M9", 705.540, 127.035], ["M9", 705.540, 131.035], ["M9", 813.540, 115.035],
  ["M9", 813.540, 119.035], ["M9", 813.540, 123.035], ["M9", 813.540, 127.035], ["M9", 813.540, 131.035],
  ["M9", 807.540, 115.035], ["M9", 807.540, 119.035], ["M9", 807.540, 123.035], ["M9", 807.540, 127.035],
  ["M9", 807.540, 131.035],
]
sources.VSS = [
  ["M9", 66.540, 15.035], ["M9", 66.540, 19.035], ["M9", 66.540, 23.035], ["M9", 66.540, 27.035],
  ["M9", 66.540, 31.035], ["M9", 60.540, 15.035], ["M9", 60.540, 19.035], ["M9", 60.540, 23.035],
  ["M9", 60.540, 27.035], ["M9", 60.540, 31.035], ["M9", 54.540, 15.035], ["M9", 54.540, 19.035],
  ["M9", 54.540, 23.035], ["M9", 54.540, 27.035], ["M9", 54.540, 31.035], ["M9", 168.540, 15.035],
  ["M9", 168.540, 19.035], ["M9", 168.540, 23.035], ["M9", 168.540, 27.035], ["M9", 168.540, 31.035],
  ["M9", 162.540, 15.035], ["M9", 162.540, 19.035], ["M9", 162.540, 23.035], ["M9", 162.540, 27.035],
  ["M9", 162.540, 31.035], ["M9", 156.540, 15.035], ["M9", 156.540, 19.035], ["M9", 156.540, 23.035],
  ["M9", 156.540, 27.035], ["M9", 156.540, 31.035], ["M9", 264.540, 15.035], ["M9", 264.540, 19.035],
  ["M9", 264.540, 23.035], ["M9", 264.540, 27.035], ["M9", 264.540, 31.035], ["M9", 258.540, 15.035],
  ["M9", 258.540, 19.035], ["M9", 258.540, 23.035], ["M9", 258.540, 27.035], ["M9", 258.540, 31.035],
  ["M9", 366.540, 15.035], ["M9", 366.540, 19.035], ["M9", 366.540, 23.035], ["M9", 366.540, 27.035],
  ["M9", 366.540, 31.035], ["M9", 360.540, 15.035], ["M9", 360.540, 19.035], ["M9", 360.540, 23.035],
  ["M9", 360.540, 27.035], ["M9", 360.540, 31.035], ["M9", 354.540, 15.035], ["M9", 354.540, 19.035],
  ["M9", 354.540, 23.035], ["M9", 354.540, 27.035], ["M9", 354.540, 31.035], ["M9", 468.540, 15.035],
  ["M9", 468.540, 19.035], ["M9", 468.540, 23.035], ["M9", 468.540, 27.035], ["M9", 468.540, 31.035],
  ["M9", 462.540, 15.035], ["M9", 462.540, 19.035], ["M9", 462.540, 23.035], ["M9", 462.540, 27.035],
  ["M9", 462.540, 31.035], ["M9", 456.540, 15.035], ["M9", 456.540, 19.035], ["M9", 456.540, 23.035],
  ["M9", 456.540, 27.035], ["M9", 456.540, 31.035], ["M9", 564.540, 15.035], ["M9", 564.540, 19.035],
  ["M9", 564.540, 23.035], ["M9", 564.540, 27.035], ["M9", 564.540, 31.035], ["M9", 558.540, 15.035],
  ["M9", 558.540, 19.035], ["M9", 558.540, 23.035], ["M9", 558.540, 27.035], ["M9", 558.540, 31.035],
  ["M9", 666.540, 15.035], ["M9", 666.540, 19.035], ["M9", 666.540, 23.035], ["M9", 666.540, 27.035],
  ["M9", 666.540, 31.035], ["M9", 660.540, 15.035], ["M9", 660.540, 19.035], ["M9", 660.540, 23.035],
  ["M9", 660.540, 27.035], ["M9", 660.540, 31.035], ["M9", 654.540, 15.035], ["M9", 654.540, 19.035],
  ["M9", 654.540, 23.035], ["M9", 654.540, 27.035], ["M9", 654.540, 31.035], ["M9", 768.540, 15.035],
  ["M9", 768.540, 19.035], ["M9", 768.540, 23.035], ["M9", 768.540, 27.035], ["M9", 768.540, 31.035],
  ["M9", 762.540, 15.035], ["M9", 762.540, 19.035], ["M9", 762.540, 23.035], ["M9", 762.540, 27.035],
  ["M9", 762.540, 31.035], ["M9", 756.540, 15.035], ["M9", 756.540, 19.035], ["M9", 756.540, 23.035],
  ["M9", 756.540, 27.035], ["M9", 756.540, 31.035], ["M9", 18.540, 65.035], ["M9", 18.540, 69.035],
  ["M9", 18.540, 73.035], ["M9", 18.540, 77.035], ["M9", 18.540, 81.035], ["M9", 12.540, 65.035],
  ["M9", 12.540, 69.035], ["M9", 12.540, 73.035], ["M9", 12.540, 77.035], ["M9", 12.540, 81.035],
  ["M9", 6.540, 65.035], ["M9", 6.540, 69.035], ["M9", 6.540, 73.035], ["M9", 6.540, 77.035],
  ["M9", 6.540, 81.035], ["M9", 114.540, 65.035], ["M9", 114.540, 69.035], ["M9", 114.540, 73.035],
  ["M9", 114.540, 77.035], ["M9", 114.540, 81.035], ["M9", 108.540, 65.035], ["M9", 108.540, 69.035],
  ["M9", 108.540, 73.035], ["M9", 108.540, 77.035], ["M9", 108.540, 81.035], ["M9", 216.540, 65.035],
  ["M9", 216.540, 69.035], ["M9", 216.540, 73.035], ["M9", 216.540, 77.035], ["M9", 216.540, 81.035],
  ["M9", 210.540, 65.035], ["M9", 210.540, 69.035], ["M9", 210.540, 73.035], ["M9", 210.540, 77.035],
  ["M9", 210.540, 81.035], ["M9", 204.540, 65.035], ["M9", 204.540, 69.035], ["M9", 204.540, 73.035],
  ["M9", 204.540, 77.035], ["M9", 204.540, 81.035], ["M9", 318.540, 65.035], ["M9", 318.540, 69.035],
  ["M9", 318.540, 73.035], ["M9", 318.540, 77.035], ["M9", 318.540, 81.035], ["M9", 312.540, 65.035],
  ["M9", 312.540, 69.035], ["M9", 312.540, 73.035], ["M9", 312.540, 77.035], ["M9", 312.540, 81.035],
  ["M9", 306.540, 65.035], ["M9", 306.540, 69.035], ["M9", 306.540, 73.035], ["M9", 306.540, 77.035],
  ["M9", 306.540, 81.035], ["M9", 414.540, 65.035], ["M9", 414.540, 69.035], ["M9", 414.540, 73.035],
  ["M9", 414.540, 77.035], ["M9", 414.540, 81.035], ["M9", 408.540, 65.035], ["M9", 408.540, 69.035],
  ["M9", 408.540, 73.035], ["M9", 408.540, 77.035], ["M9", 408.540, 81.035], ["M9", 516.540, 65.035],
  ["M9", 516.540, 69.035], ["M9", 516.540, 73.035], ["M9", 516.540, 77.035], ["M9", 516.540, 81.035],
  ["M9", 510.540, 65.035], ["M9", 510.540, 69.035], ["M9", 510.540, 73.035], ["M9", 510.540, 77.035],
  ["M9", 510.540, 81.035], ["M9", 504.540, 65.035], ["M9", 504.540, 69.035], ["M9", 504.540, 73.035],
  ["M9", 504.540, 77.035], ["M9", 504.540, 81.035], ["M9", 618.540, 65.035], ["M9", 618.540, 69.035],
  ["M9", 618.540, 73.035], ["M9", 618.540, 77.035], ["M9", 618.540, 81.035], ["M9", 612.540, 65.035],
  ["M9", 612.540, 69.035], ["M9", 612.540, 73.035], ["M9", 612.540, 77.035], ["M9", 612.540, 81.035],
  ["M9", 606.540, 65.035], ["M9", 606.540, 69.035], ["M9", 606.540, 73.035], ["M9", 606.540, 77.035],
  ["M9", 606.540, 81.035], ["M9", 714.540, 65.035], ["M9", 714.540, 69.035], ["M9", 714.540, 73.035],
  ["M9", 714.540, 77.035], ["M9", 714.540, 81.035], ["M9", 708.540, 65.035], ["M9", 708.540, 69.035],
  ["M9", 708.540, 73.035], ["M9", 708.540, 77.035], ["M9", 708.540, 81.035], ["M9", 816.540, 65.035],
  ["M9", 816.540, 69.035], ["M9", 816.540, 73.035], ["M9", 816.540, 77.035], ["M9", 816.540, 81.035],
  ["M9", 810.540, 65.035], ["M9", 810.540, 69.035], ["M9", 810.540, 73.035], ["M9", 810.540, 77.035],
  ["M9", 810.540, 81.035], ["M9", 804.540, 65.035], ["M9", 804.540, 69.035], ["M9", 804.540, 73.035],
  ["M9", 804.540, 77.035], ["M9", 804.540, 81.035], ["M9", 66.540, 115.035], ["M9", 66.540, 119.035],
  ["M9", 66.540, 123.035], ["M9", 66.540, 127.035], ["M9", 66.540, 131.035], ["M9", 60.540, 115.035],
  ["M9", 60.540, 119.035], ["M9", 60.540, 123.035], ["M9", 60.540, 127.035], ["M9", 60.540, 131.035],
  ["M9", 54.540, 115.035], ["M9", 54.540, 119.035], ["M9", 54.540, 123.035], ["M9", 54.540, 127.035],
  ["M9", 54.540, 131.035], ["M9", 168.540, 115.035], ["M9", 168.540, 119.035], ["M9", 168.540, 123.035],
  ["M9", 168.540, 127.035], ["M9", 168.540, 131.035], ["M9", 162.540, 115.035], ["M9", 162.540, 119.035],
  ["M9", 162.540, 123.035], ["M9", 162.540, 127.035], ["M9", 162.540, 131.035], ["M9", 156.540, 115.035],
  ["M9", 156.540, 119.035], ["M9", 156.540, 123.035], ["M9", 156.540, 127.035], ["M9", 156.540, 131.035],
  ["M9", 264.540, 115.035], ["M9", 264.540, 119.035], ["M9", 264.540, 123.035], ["M9", 264.540, 127.035],
  ["M9", 264.540, 131.035], ["M9", 258.540, 115.035], ["M9", 258.540, 119.035], ["M9", 258.540, 123.035],
  ["M9", 258.540, 127.035], ["M9", 258.540, 131.035], ["M9", 366.540, 115.035], ["M9", 366.540, 119.035],
  ["M9", 366.540, 123.035], ["M9", 366.540, 127.035], ["M9", 366.540, 131.035], ["M9", 360.540, 115.035],
  ["M9", 360.540, 119.035], ["M9", 360.540, 123.035], ["M9", 360.540, 127.035], ["M9", 360.540, 131.035],
  ["M9", 354.540, 115.035], ["M9", 354.540, 119.035], ["M9", 354.540, 123.035], ["M9", 354.540, 127.035],
  ["M9", 354.540, 131.035], ["M9", 468.540, 115.035], ["M9", 468.540, 119.035], ["M9", 468.540, 123.035],
  ["M9", 468.540, 127.035], ["M9", 468.540, 131.035], ["M9", 462.540, 115.035], ["M9", 462.540, 119.035],
  ["M9", 462.540, 123.035], ["M9", 462.540, 127.035], ["M9", 462.540, 131.035], ["M9", 456.540, 115.035],
  ["M9", 456.540, 119.035], ["M9", 456.540, 123.035], ["M9", 456.540, 127.035], ["M9", 456.540, 131.035],
  ["M9", 564.540, 115.035], ["M9", 564.540, 119.035], ["M9", 564.540, 123.035], ["M9", 564.540, 127.035],
  ["M9", 564.540, 131.035], ["M9", 558.540, 115.035], ["M9", 558.540, 119.035], ["M9", 558.540, 123.035],
  ["M9", 558.540, 127.035], ["M9", 558.540, 131.035], ["M9", 666.540, 115.035], ["M9", 666.540, 119.035],
  ["M9", 666.540, 123.035], ["M9", 666.540, 127.035], ["M9", 666.540, 131.035], ["M9", 660.540, 115.035],
  ["M9", 660.540, 119.035], ["M9", 660.540, 123.035], ["M9", 660.540, 127.035], ["M9", 660.540, 131.035],
  ["M9", 654.540, 115.035], ["M9", 654.540, 119.035], ["M9", 654.540, 123.035], ["M9", 654.540, 127.035],
  ["M9", 654.540, 131.035], ["M9", 768.540, 115.035], ["M9", 768.540, 119.035], ["M9", 768.540, 123.035],
  ["M9", 768.540, 127.035], ["M9", 768.540, 131.035], ["M9", 762.540, 115.035], ["M9", 762.540, 119.035],
  ["M9", 762.540, 123.035], ["M9", 762.540, 127.035], ["M9", 762.540, 131.035], ["M9", 756.540, 115.035],
  ["M9", 756.540, 119.035], ["M9", 756.540, 123.035], ["M9", 756.540, 127.035], ["M9", 756.540, 131.035],
]
