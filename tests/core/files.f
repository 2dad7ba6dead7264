rtl/ide_pkg.sv
rtl/models/ICGx1_ASAP7_75t_L.v
rtl/cells/ide_clock_gate.sv
rtl/models/fakeregfile_128x64.v
rtl/mem/ide_regfile_128x64.sv
rtl/top/ide_core_fifo.sv
rtl/top/ide_core_fetch.sv
rtl/top/ide_core_read_port.sv
rtl/top/ide_core_issue.sv
rtl/top/ide_core_cm_path.sv
rtl/top/ide_core_io_ingress.sv
rtl/top/ide_core_io_hold.sv
rtl/top/ide_core_io_desc.sv
rtl/top/ide_core_io_path.sv
rtl/top/ide_core_egress.sv
rtl/top/ide_core.sv
tests/core/ide_core_tb.sv
