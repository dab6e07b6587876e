rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/cmd_if.sv
rtl/seq.sv
rtl/res_if.sv
tests/xcheck/icg_model.sv
tests/unit/control/standins.sv
tests/unit/control/control_tb.sv
