macros/fakeram7_256x32.v
tests/xcheck/icg_model.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/gold_gen.sv
rtl/cpich_column_pair.sv
rtl/cpich_bank.sv
rtl/cpich_energy.sv
rtl/step3.sv
tests/unit/step3/step3_tb.sv
