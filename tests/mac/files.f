rtl/models/fakeram7_64x256.v
rtl/models/ICGx1_ASAP7_75t_L.v
rtl/cells/ide_clock_gate.sv
rtl/models/fakeregfile_64x64.v
rtl/mem/ide_sram_64x256.sv
rtl/mem/ide_regfile_64x64.sv
rtl/mac/ide_mac_clmul_rows.sv
rtl/mac/ide_mac_engine.sv
rtl/mac/ide_mac_stream.sv
rtl/mac/ide_mac_fold.sv
rtl/mac/ide_mac_control.sv
rtl/mac/ide_mac.sv
tests/mac/ide_mac_tb.sv
