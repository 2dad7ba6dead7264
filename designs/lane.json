{
  "top": "ide_lane",
  "files": [
    "rtl/ide_pkg.sv",
    "rtl/cells/ide_clock_gate.sv",
    "rtl/mem/ide_sram_128x64.sv",
    "rtl/lane/ide_gf16_invert.sv",
    "rtl/lane/ide_gf16_multiply.sv",
    "rtl/lane/ide_lane.sv",
    "rtl/lane/ide_lane_unit.sv",
    "rtl/lane/ide_mix_column.sv",
    "rtl/lane/ide_sbox_back.sv",
    "rtl/lane/ide_sbox_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ide_slice_tb",
    "files": [
      "rtl/cdc/ide_reset_sync.sv",
      "rtl/cdc/ide_sync.sv",
      "rtl/mem/ide_regfile_128x64.sv",
      "rtl/mem/ide_regfile_64x64.sv",
      "rtl/mem/ide_sram_64x256.sv",
      "rtl/mac/ide_mac.sv",
      "rtl/mac/ide_mac_clmul_rows.sv",
      "rtl/mac/ide_mac_control.sv",
      "rtl/mac/ide_mac_engine.sv",
      "rtl/mac/ide_mac_fold.sv",
      "rtl/mac/ide_mac_stream.sv",
      "rtl/top/ide_apb_bridge.sv",
      "rtl/top/ide_core.sv",
      "rtl/top/ide_core_cm_path.sv",
      "rtl/top/ide_core_egress.sv",
      "rtl/top/ide_core_fetch.sv",
      "rtl/top/ide_core_fifo.sv",
      "rtl/top/ide_core_io_desc.sv",
      "rtl/top/ide_core_io_hold.sv",
      "rtl/top/ide_core_io_ingress.sv",
      "rtl/top/ide_core_io_path.sv",
      "rtl/top/ide_core_issue.sv",
      "rtl/top/ide_core_read_port.sv",
      "rtl/top/ide_core_regs.sv",
      "rtl/top/ide_mesh.sv",
      "rtl/top/ide_regs.sv",
      "rtl/top/ide_slice.sv",
      "tb/ide_reference_pkg.sv",
      "tb/ide_scoreboard_pkg.sv",
      "tb/ide_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=linkrate",
      "+test=backpressure",
      "+test=rekey",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing",
      "+test=registers",
      "+test=io",
      "+test=mesh",
      "+test=contention"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/aes.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/sdc/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
