models/ICGx2_ASAP7_75t_SL.v
models/OR3x4_ASAP7_75t_SL.v
models/OR2x4_ASAP7_75t_SL.v
$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeram_256x128.v
models/fakeram7_64x256.v
models/fakeram7_128x64.v
tests/four_state/sce_four_state_tb.sv
