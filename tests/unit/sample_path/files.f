rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tests/xcheck/icg_model.sv
rtl/smem_fifo.sv
rtl/sample_dist.sv
tests/unit/sample_path/sample_path_tb.sv
