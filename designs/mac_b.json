{
  "top": "ide_mac",
  "files": [
    "build/b/tree/rtl/ide_pkg.sv",
    "build/b/tree/rtl/cells/ide_clock_gate.sv",
    "build/b/tree/rtl/mem/ide_regfile_64x64.sv",
    "build/b/tree/rtl/mem/ide_sram_64x256.sv",
    "build/b/tree/rtl/mac/ide_mac.sv",
    "build/b/tree/rtl/mac/ide_mac_clmul_rows.sv",
    "build/b/tree/rtl/mac/ide_mac_control.sv",
    "build/b/tree/rtl/mac/ide_mac_engine.sv",
    "build/b/tree/rtl/mac/ide_mac_engine_karatsuba.sv",
    "build/b/tree/rtl/mac/ide_mac_fold.sv",
    "build/b/tree/rtl/mac/ide_mac_stream.sv"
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
      "build/b/tree/rtl/cdc/ide_reset_sync.sv",
      "build/b/tree/rtl/cdc/ide_sync.sv",
      "build/b/tree/rtl/mem/ide_regfile_128x64.sv",
      "build/b/tree/rtl/mem/ide_sram_128x64.sv",
      "build/b/tree/rtl/lane/ide_gf16_invert.sv",
      "build/b/tree/rtl/lane/ide_gf16_multiply.sv",
      "build/b/tree/rtl/lane/ide_lane.sv",
      "build/b/tree/rtl/lane/ide_lane_unit.sv",
      "build/b/tree/rtl/lane/ide_mix_column.sv",
      "build/b/tree/rtl/lane/ide_sbox_back.sv",
      "build/b/tree/rtl/lane/ide_sbox_front.sv",
      "build/b/tree/rtl/top/ide_apb_bridge.sv",
      "build/b/tree/rtl/top/ide_core.sv",
      "build/b/tree/rtl/top/ide_core_cm_path.sv",
      "build/b/tree/rtl/top/ide_core_egress.sv",
      "build/b/tree/rtl/top/ide_core_fetch.sv",
      "build/b/tree/rtl/top/ide_core_fifo.sv",
      "build/b/tree/rtl/top/ide_core_io_desc.sv",
      "build/b/tree/rtl/top/ide_core_io_hold.sv",
      "build/b/tree/rtl/top/ide_core_io_ingress.sv",
      "build/b/tree/rtl/top/ide_core_io_path.sv",
      "build/b/tree/rtl/top/ide_core_issue.sv",
      "build/b/tree/rtl/top/ide_core_read_port.sv",
      "build/b/tree/rtl/top/ide_core_regs.sv",
      "build/b/tree/rtl/top/ide_mesh.sv",
      "build/b/tree/rtl/top/ide_regs.sv",
      "build/b/tree/rtl/top/ide_slice.sv",
      "build/b/tree/tb/ide_reference_pkg.sv",
      "build/b/tree/tb/ide_scoreboard_pkg.sv",
      "build/b/tree/tb/ide_slice_tb.sv"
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
    "instance": "dut.u_mac"
  },
  "spec": "doc/interface.rst",
  "model": "model/gcm.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/b/tree/flow/mac_b/config.mk",
    "sdc": [
      "build/b/tree/flow/sdc/mac_func.sdc"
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
