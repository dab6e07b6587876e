# Sign-off configuration of release 2.2: ECO 3, metal only, on the routed release 2.1 database
# The design is the patched copy that make eco3-src builds, and the layout is the metal-only stage's
# database.
include = "signoff/srch.limits.toml"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/eco3/synth.v"
def = "build/eco3/final/srch.def"
gds = "build/eco3/final/srch.gds"

# Release 2.1's final database is the start. Cells, their places and the fill stay, with the pins, the
# outline and the clock tree. M5 to M9 and the vias from V4 up are held, which keeps the clock trunks,
# the reserved M7 groups and the power straps.
[frozen]
start = "build/srch/final/srch.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# Targets of the ECO, set before layout from the change list. Spares are wired in where they stand,
# so no cell comes, goes, moves or changes size.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list's nets plus the cut tie nets
[[goal]]
figure = "nets_rerouted"
max = 26

# Power goals of release 2.0 on the whole workload run, the second for the standard cells alone
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 13.5

# Pins of release 1.2, which release 2.1 keeps: the committed pin-order view against the one written
# from the ECO database
[[rebuilt]]
committed = "signoff/pins/srch_pins.csv"
built = "build/eco3/views/srch_pins.csv"

# Faults that a correct fix must not share: the fix taken out (release 2.1's logic under the patched
# testbench), a window that closes when step 2's pass ends rather than when its reading ends, and a
# window that a bad command opens. The tables run plays the table window cases after its own.
[[fault]]
patch = "eco/faults/eco3_fix_removed.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "eco/faults/eco3_pass_end.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "eco/faults/eco3_bad_command_window.patch"
fails = "bench:run/test=tables"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "asserted asynchronously at the port, each reaches only the clear of its own two-stage reset synchronizer"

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
