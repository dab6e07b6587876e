# Sign-off configuration of the searcher at the base grade, clk_srch at 1.0752 GHz
include = ["signoff/srch.limits.toml", "signoff/srch_common.toml"]
design = "design.json"
patience = 3

[vars]
func_sdc = "constraints/func.sdc"

# Power goals of release 2.0 on the whole workload run, the second for the standard cells alone
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 13.5

# Bench faults: wrong versions of the sequencer and the group table logic that the reset_smem and
# tables runs must catch
[[fault]]
patch = "tests/faults/eco2_fix_removed.patch"
fails = "bench:run/test=reset_smem"

[[fault]]
patch = "tests/faults/eco2_level_test.patch"
fails = "bench:run/test=reset_smem"

[[fault]]
patch = "tests/faults/eco3_fix_removed.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/faults/eco3_pass_end.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/faults/eco3_bad_command_window.patch"
fails = "bench:run/test=tables"

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py $layout/views/srch_pins.csv"
fails = "rebuilt"
