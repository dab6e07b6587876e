-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/empty.v
macros/fakeram7_128x64.v
macros/fakeram7_256x32.v
macros/fakeram_256x128.v
macros/fakeregfile_32x46.v
macros/fakeregfile_64x64.v
tests/xcheck/icg_model.sv
checks/scan_shift/scan_shift_tb.sv
