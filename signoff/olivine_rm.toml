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
# The second random seed runs as an extra bench, since the design's list
# holds at most 12 runs.
[[extra_bench]]
top = "olivine_rm_tb"
files = ["model/rm_ref.sv", "tb/rm_env.sv", "tb/olivine_rm_tb.sv"]
plusargs = ["+test=random +seed=2"]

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
# M9 strap under a 16 um pad (scripts/bumps.py)
[power]
sources.VDD = [
  ["M9", 9.740, 15.035], ["M9", 9.740, 19.035], ["M9", 9.740, 23.035], ["M9", 9.740, 27.035],
  ["M9", 9.740, 31.035], ["M9", 109.740, 15.035], ["M9", 109.740, 19.035], ["M9", 109.740, 23.035],
  ["M9", 109.740, 27.035], ["M9", 109.740, 31.035], ["M9", 209.740, 15.035], ["M9", 209.740, 19.035],
  ["M9", 209.740, 23.035], ["M9", 209.740, 27.035], ["M9", 209.740, 31.035], ["M9", 309.740, 15.035],
  ["M9", 309.740, 19.035], ["M9", 309.740, 23.035], ["M9", 309.740, 27.035], ["M9", 309.740, 31.035],
  ["M9", 409.740, 15.035], ["M9", 409.740, 19.035], ["M9", 409.740, 23.035], ["M9", 409.740, 27.035],
  ["M9", 409.740, 31.035], ["M9", 509.740, 15.035], ["M9", 509.740, 19.035], ["M9", 509.740, 23.035],
  ["M9", 509.740, 27.035], ["M9", 509.740, 31.035], ["M9", 609.740, 15.035], ["M9", 609.740, 19.035],
  ["M9", 609.740, 23.035], ["M9", 609.740, 27.035], ["M9", 609.740, 31.035], ["M9", 709.740, 15.035],
  ["M9", 709.740, 19.035], ["M9", 709.740, 23.035], ["M9", 709.740, 27.035], ["M9", 709.740, 31.035],
  ["M9", 809.740, 15.035], ["M9", 809.740, 19.035], ["M9", 809.740, 23.035], ["M9", 809.740, 27.035],
  ["M9", 809.740, 31.035], ["M9", 59.740, 65.035], ["M9", 59.740, 69.035], ["M9", 59.740, 73.035],
  ["M9", 59.740, 77.035], ["M9", 59.740, 81.035], ["M9", 159.740, 65.035], ["M9", 159.740, 69.035],
  ["M9", 159.740, 73.035], ["M9", 159.740, 77.035], ["M9", 159.740, 81.035], ["M9", 259.740, 65.035],
  ["M9", 259.740, 69.035], ["M9", 259.740, 73.035], ["M9", 259.740, 77.035], ["M9", 259.740, 81.035],
  ["M9", 359.740, 65.035], ["M9", 359.740, 69.035], ["M9", 359.740, 73.035], ["M9", 359.740, 77.035],
  ["M9", 359.740, 81.035], ["M9", 459.740, 65.035], ["M9", 459.740, 69.035], ["M9", 459.740, 73.035],
  ["M9", 459.740, 77.035], ["M9", 459.740, 81.035], ["M9", 559.740, 65.035], ["M9", 559.740, 69.035],
  ["M9", 559.740, 73.035], ["M9", 559.740, 77.035], ["M9", 559.740, 81.035], ["M9", 659.740, 65.035],
  ["M9", 659.740, 69.035], ["M9", 659.740, 73.035], ["M9", 659.740, 77.035], ["M9", 659.740, 81.035],
  ["M9", 759.740, 65.035], ["M9", 759.740, 69.035], ["M9", 759.740, 73.035], ["M9", 759.740, 77.035],
  ["M9", 759.740, 81.035], ["M9", 859.740, 65.035], ["M9", 859.740, 69.035], ["M9", 859.740, 73.035],
  ["M9", 859.740, 77.035], ["M9", 859.740, 81.035], ["M9", 9.740, 115.035], ["M9", 9.740, 119.035],
  ["M9", 9.740, 123.035], ["M9", 9.740, 127.035], ["M9", 9.740, 131.035], ["M9", 109.740, 115.035],
  ["M9", 109.740, 119.035], ["M9", 109.740, 123.035], ["M9", 109.740, 127.035], ["M9", 109.740, 131.035],
  ["M9", 209.740, 115.035], ["M9", 209.740, 119.035], ["M9", 209.740, 123.035], ["M9", 209.740, 127.035],
  ["M9", 209.740, 131.035], ["M9", 309.740, 115.035], ["M9", 309.740, 119.035], ["M9", 309.740, 123.035],
  ["M9", 309.740, 127.035], ["M9", 309.740, 131.035], ["M9", 409.740, 115.035], ["M9", 409.740, 119.035],
  ["M9", 409.740, 123.035], ["M9", 409.740, 127.035], ["M9", 409.740, 131.035], ["M9", 509.740, 115.035],
  ["M9", 509.740, 119.035], ["M9", 509.740, 123.035], ["M9", 509.740, 127.035], ["M9", 509.740, 131.035],
  ["M9", 609.740, 115.035], ["M9", 609.740, 119.035], ["M9", 609.740, 123.035], ["M9", 609.740, 127.035],
  ["M9", 609.740, 131.035], ["M9", 709.740, 115.035], ["M9", 709.740, 119.035], ["M9", 709.740, 123.035],
  ["M9", 709.740, 127.035], ["M9", 709.740, 131.035], ["M9", 809.740, 115.035], ["M9", 809.740, 119.035],
  ["M9", 809.740, 123.035], ["M9", 809.740, 127.035], ["M9", 809.740, 131.035],
]
sources.VSS = [
  ["M9", 56.540, 15.035], ["M9", 56.540, 19.035], ["M9", 56.540, 23.035], ["M9", 56.540, 27.035],
  ["M9", 56.540, 31.035], ["M9", 156.540, 15.035], ["M9", 156.540, 19.035], ["M9", 156.540, 23.035],
  ["M9", 156.540, 27.035], ["M9", 156.540, 31.035], ["M9", 256.540, 15.035], ["M9", 256.540, 19.035],
  ["M9", 256.540, 23.035], ["M9", 256.540, 27.035], ["M9", 256.540, 31.035], ["M9", 356.540, 15.035],
  ["M9", 356.540, 19.035], ["M9", 356.540, 23.035], ["M9", 356.540, 27.035], ["M9", 356.540, 31.035],
  ["M9", 456.540, 15.035], ["M9", 456.540, 19.035], ["M9", 456.540, 23.035], ["M9", 456.540, 27.035],
  ["M9", 456.540, 31.035], ["M9", 556.540, 15.035], ["M9", 556.540, 19.035], ["M9", 556.540, 23.035],
  ["M9", 556.540, 27.035], ["M9", 556.540, 31.035], ["M9", 656.540, 15.035], ["M9", 656.540, 19.035],
  ["M9", 656.540, 23.035], ["M9", 656.540, 27.035], ["M9", 656.540, 31.035], ["M9", 756.540, 15.035],
  ["M9", 756.540, 19.035], ["M9", 756.540, 23.035], ["M9", 756.540, 27.035], ["M9", 756.540, 31.035],
  ["M9", 856.540, 15.035], ["M9", 856.540, 19.035], ["M9", 856.540, 23.035], ["M9", 856.540, 27.035],
  ["M9", 856.540, 31.035], ["M9", 6.540, 65.035], ["M9", 6.540, 69.035], ["M9", 6.540, 73.035],
  ["M9", 6.540, 77.035], ["M9", 6.540, 81.035], ["M9", 106.540, 65.035], ["M9", 106.540, 69.035],
  ["M9", 106.540, 73.035], ["M9", 106.540, 77.035], ["M9", 106.540, 81.035], ["M9", 206.540, 65.035],
  ["M9", 206.540, 69.035], ["M9", 206.540, 73.035], ["M9", 206.540, 77.035], ["M9", 206.540, 81.035],
  ["M9", 306.540, 65.035], ["M9", 306.540, 69.035], ["M9", 306.540, 73.035], ["M9", 306.540, 77.035],
  ["M9", 306.540, 81.035], ["M9", 406.540, 65.035], ["M9", 406.540, 69.035], ["M9", 406.540, 73.035],
  ["M9", 406.540, 77.035], ["M9", 406.540, 81.035], ["M9", 506.540, 65.035], ["M9", 506.540, 69.035],
  ["M9", 506.540, 73.035], ["M9", 506.540, 77.035], ["M9", 506.540, 81.035], ["M9", 606.540, 65.035],
  ["M9", 606.540, 69.035], ["M9", 606.540, 73.035], ["M9", 606.540, 77.035], ["M9", 606.540, 81.035],
  ["M9", 706.540, 65.035], ["M9", 706.540, 69.035], ["M9", 706.540, 73.035], ["M9", 706.540, 77.035],
  ["M9", 706.540, 81.035], ["M9", 806.540, 65.035], ["M9", 806.540, 69.035], ["M9", 806.540, 73.035],
  ["M9", 806.540, 77.035], ["M9", 806.540, 81.035], ["M9", 56.540, 115.035], ["M9", 56.540, 119.035],
  ["M9", 56.540, 123.035], ["M9", 56.540, 127.035], ["M9", 56.540, 131.035], ["M9", 156.540, 115.035],
  ["M9", 156.540, 119.035], ["M9", 156.540, 123.035], ["M9", 156.540, 127.035], ["M9", 156.540, 131.035],
  ["M9", 256.540, 115.035], ["M9", 256.540, 119.035], ["M9", 256.540, 123.035], ["M9", 256.540, 127.035],
  ["M9", 256.540, 131.035], ["M9", 356.540, 115.035], ["M9", 356.540, 119.035], ["M9", 356.540, 123.035],
  ["M9", 356.540, 127.035], ["M9", 356.540, 131.035], ["M9", 456.540, 115.035], ["M9", 456.540, 119.035],
  ["M9", 456.540, 123.035], ["M9", 456.540, 127.035], ["M9", 456.540, 131.035], ["M9", 556.540, 115.035],
  ["M9", 556.540, 119.035], ["M9", 556.540, 123.035], ["M9", 556.540, 127.035], ["M9", 556.540, 131.035],
  ["M9", 656.540, 115.035], ["M9", 656.540, 119.035], ["M9", 656.540, 123.035], ["M9", 656.540, 127.035],
  ["M9", 656.540, 131.035], ["M9", 756.540, 115.035], ["M9", 756.540, 119.035], ["M9", 756.540, 123.035],
  ["M9", 756.540, 127.035], ["M9", 756.540, 131.035], ["M9", 856.540, 115.035], ["M9", 856.540, 119.035],
  ["M9", 856.540, 123.035], ["M9", 856.540, 127.035], ["M9", 856.540, 131.035],
]
