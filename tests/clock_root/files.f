models/ICGx2_ASAP7_75t_SL.v
models/OR3x4_ASAP7_75t_SL.v
models/OR2x4_ASAP7_75t_SL.v
rtl/sce_sync.sv
rtl/sce_sync_reset.sv
rtl/sce_reset_sync.sv
rtl/sce_clock_root_gate.sv
rtl/sce_clock_root_or3.sv
rtl/sce_clock_root_or2.sv
rtl/sce_clock_root.sv
rtl/sce_apb_registers.sv
rtl/sce_core_registers.sv
rtl/sce_control.sv
tests/clock_root/sce_clock_root_tb.sv
