# Sign-off entries of both clk_srch grades, which sign off one layout: the database files, modes,
# memories, scan, stream and scan port budgets, crossings, cells added on purpose and pins
# The layout is build/srch; -D layout=FOLDER judges another, such as the fast grade's baseline. Each
# grade's configuration names its functional constraints (func_sdc).
[vars]
layout = "build/srch"

[files]
synth = "$layout/synth.v"
def = "$layout/final/srch.def"
gds = "$layout/final/srch.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, each with our own model
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Stream ports in scan shift
# The shift constraints keep the functional port budgets against the 100 MHz tester clock, so the
# stream ports are held to the same figures in that mode.
[[timing.port]]
name = "smem_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

# Scan ports: the command stream's budget in functional mode, 3 ns at the 10 ns tester clock in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings, all in smem_fifo, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_srch_n", "rst_smem_n"]
reason = "asserted asynchronously at the port, each reaches only the clears of its reset synchronizers: rst_srch_n those of a three-stage one on clk_srch and a two-stage one on clk_smem, rst_smem_n that of a two-stage one on clk_smem"

[[crossing]]
scheme = "synchroniser"
from = ["u_smem_fifo.write_pointer_gray"]
to = ["u_smem_fifo.g_pointer_sync*.u_write_pointer_sync.*"]
reason = "Gray-coded write pointer, so at most one bit changes per clk_smem cycle and the read side sees the old or the new count"

[[crossing]]
scheme = "synchroniser"
from = ["u_smem_fifo.read_pointer_gray"]
to = ["u_smem_fifo.g_pointer_sync*.u_read_pointer_sync.*"]
reason = "Gray-coded read pointer, so at most one bit changes per clk_srch cycle and the write side sees the old or the new count"

[[crossing]]
scheme = "synchroniser"
from = ["u_smem_fifo.write_in_reset", "u_smem_fifo.write_open"]
reason = "reset level and open flag of the write side, levels that are held for many clk_srch cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_smem_fifo.srch_active"]
reason = "reset level of the read side, held low for at least twelve clk_srch cycles after each reset"

[[crossing]]
scheme = "qualified"
from = ["u_smem_fifo.entries"]
to = ["u_smem_fifo.output_register"]
reason = "FIFO words are written on clk_smem and read through the read mux only once the write pointer that covers them has crossed, so a word is stable while it is read"

# Cells that the layout adds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_smem flops to clk_srch flops, added by the scan stitching"

# Pins of release 1.2, which release 2.0 replaces in place: the committed pin-order view of the
# release 1.2 database against the one written from this layout
[[rebuilt]]
committed = "signoff/pins/srch_pins.csv"
built = "$layout/views/srch_pins.csv"
