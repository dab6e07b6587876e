macros/fakeram_256x128.v
macros/fakeregfile_64x64.v
macros/fakeregfile_32x46.v
tests/xcheck/icg_model.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/regfile_64x64.sv
rtl/regfile_32x46.sv
rtl/psc_mf.sv
rtl/psc_energy.sv
rtl/profile_slice.sv
rtl/profile_acc.sv
rtl/peak_list.sv
rtl/step1.sv
tests/unit/step1/step1_tb.sv
