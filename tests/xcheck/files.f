macros/fakeram7_128x64.v
macros/fakeram7_256x32.v
macros/fakeram_256x128.v
macros/fakeregfile_32x46.v
macros/fakeregfile_64x64.v
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/sram_128x64.sv
rtl/regfile_64x64.sv
rtl/regfile_32x46.sv
rtl/smem_fifo.sv
rtl/sample_dist.sv
rtl/psc_mf.sv
rtl/psc_energy.sv
rtl/profile_slice.sv
rtl/profile_acc.sv
rtl/peak_list.sv
rtl/step1.sv
rtl/fht16.sv
rtl/ssc_corr.sv
rtl/cfd.sv
rtl/step2.sv
rtl/gold_gen.sv
rtl/cpich_column_pair.sv
rtl/cpich_bank.sv
rtl/cpich_energy.sv
rtl/step3.sv
rtl/cmd_if.sv
rtl/seq.sv
rtl/res_if.sv
rtl/srch.sv
tests/xcheck/icg_model.sv
tests/xcheck/gate_checks.sv
tests/xcheck/xcheck_tb.sv
