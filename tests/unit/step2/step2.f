tests/unit/step2/step2_tb.sv
rtl/step2.sv
rtl/ssc_corr.sv
rtl/fht16.sv
rtl/cfd.sv
rtl/sram_256x32.sv
rtl/sram_128x64.sv
macros/fakeram7_256x32.v
macros/fakeram7_128x64.v
rtl/clock_gate.sv
tests/xcheck/icg_model.sv
